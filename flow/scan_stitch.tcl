# =============================================================================
# scan_stitch.tcl: stitch the scan chains by placement
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tracing
# -----------------------------------------------------------------------------

# Follows a clock net back through clock gates, buffers and inverters to a
# port. Returns {port inverted}, or {} where the source is anything else.
proc scan_clock_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set master [[$driver getMaster] getName]
        set cell   [lindex [get_lib_cells -quiet $master] 0]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
            if {[$cell is_inverter]} {
                set inverted [expr {!$inverted}]
            }
            set net NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            return {}
        }
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Takes {inst x y} items and returns the instances in chain order. The chain
# climbs the west half by y and comes down the east half, so that both of its
# ends lie at the south edge with the scan ports.
proc scan_chain_order {items reverse} {
    set by_x [lsort -integer -index 1 $items]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $by_x $half end]]
    if {$reverse} {
        set order [concat $east [lreverse $west]]
    } else {
        set order [concat $west [lreverse $east]]
    }
    return [lmap item $order {lindex $item 0}]
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Returns the x of a port, or {} while it is unplaced.
proc scan_port_x {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        return {}
    }
    return [lindex [$bterm getFirstPinLocation] 1]
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Removes the tie cells and port buffers that drove scan_out in the RTL,
# once the port is taken off their net.
proc scan_prune {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq "NULL" || [$driver isFixed]} {
            return
        }
        set next NULL
        set inputs 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
                incr inputs
            }
        }
        if {$inputs > 1} {
            return
        }
        odb::dbInst_destroy $driver
        set net $next
    }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

# The work runs inside a proc so that the caller's variables are left alone.
proc scan_stitch {} {
    set block [ord::get_db_block]

    # Scan flops by clock
    set chain_count 16
    set aclk_chain  15
    set clk_flops   {}
    set aclk_flops  {}
    set sources     [dict create]
    set problems    {}

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master]} {
            continue
        }
        if {[string match SDFL* $master]} {
            lappend problems "[$inst getName] is a falling-edge scan flop"
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            lappend problems "[$inst getName] has no clock"
            continue
        }
        if {[$inst getPlacementStatus] eq "NONE"} {
            lappend problems "[$inst getName] is not placed yet"
            continue
        }
        if {![dict exists $sources $clock_net]} {
            dict set sources $clock_net [scan_clock_source $clock_net]
        }
        set source [dict get $sources $clock_net]
        if {$source eq ""} {
            lappend problems "[$inst getName] has a clock that leads to no port"
            continue
        }
        lassign $source port inverted
        set location [$inst getLocation]
        set item [list $inst [lindex $location 0] [lindex $location 1]]
        if {$port eq "clk" && !$inverted} {
            lappend clk_flops $item
        } elseif {$port eq "aclk" && !$inverted} {
            lappend aclk_flops $item
        } elseif {$inverted} {
            lappend problems "[$inst getName] is clocked by the inverse of $port"
        } else {
            lappend problems "[$inst getName] is clocked by $port"
        }
    }

    if {[llength $problems] > 0} {
        foreach line [lrange $problems 0 19] {
            puts "scan_stitch: $line"
        }
        error "scan_stitch: [llength $problems] scan flops cannot be put on a chain"
    }

    # Port order
    set clk_chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {$chain != $aclk_chain} {
            lappend clk_chains $chain
        }
    }

    set port_x [dict create]
    set ports_placed 1
    foreach chain [concat $clk_chains $aclk_chain] {
        set in_x  [scan_port_x $block "scan_in\[$chain\]"]
        set out_x [scan_port_x $block "scan_out\[$chain\]"]
        if {$in_x eq "" || $out_x eq ""} {
            set ports_placed 0
            break
        }
        dict set port_x $chain [list $in_x $out_x]
    }

    # The clk flops are cut by x into equal stripes, one a chain. Stripes go
    # west to east to the clk chains in the order of their ports along the
    # edge, or in index order while the ports are unplaced.
    if {$ports_placed} {
        set keyed {}
        foreach chain $clk_chains {
            lappend keyed [list $chain [tcl::mathop::+ {*}[dict get $port_x $chain]]]
        }
        set clk_chains [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
    }

    set chains  [dict create]
    set clocks  [dict create]
    set stripes [llength $clk_chains]
    set by_x    [lsort -integer -index 1 $clk_flops]
    set total   [llength $by_x]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set chain [lindex $clk_chains $stripe]
        set first [expr {$stripe * $total / $stripes}]
        set last  [expr {($stripe + 1) * $total / $stripes - 1}]
        set reverse 0
        if {$ports_placed} {
            lassign [dict get $port_x $chain] in_x out_x
            set reverse [expr {$in_x > $out_x}]
        }
        dict set chains $chain [scan_chain_order [lrange $by_x $first $last] $reverse]
        dict set clocks $chain clk
    }

    set reverse 0
    if {$ports_placed} {
        lassign [dict get $port_x $aclk_chain] in_x out_x
        set reverse [expr {$in_x > $out_x}]
    }
    dict set chains $aclk_chain [scan_chain_order $aclk_flops $reverse]
    dict set clocks $aclk_chain aclk

    dict for {chain order} $chains {
        if {[llength $order] == 0} {
            error "scan_stitch: chain $chain ([dict get $clocks $chain]) has no flops"
        }
    }

    # A chain that ends on a synchroniser's first stage fails the crossing
    # check at sign-off. Any flop named *sync* at a chain's end is traded for
    # the nearest flop before it that is not.
    set moved 0
    dict for {chain order} $chains {
        if {![string match -nocase *sync* [[lindex $order end] getName]]} {
            continue
        }
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match -nocase *sync* [[lindex $order $index] getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "scan_stitch: chain $chain holds only synchroniser flops"
        }
        set keep [lindex $order $index]
        lset order $index [lindex $order end]
        lset order end $keep
        dict set chains $chain $order
        incr moved
    }

    # Connect
    dict for {chain order} $chains {
        set net [scan_port_net $block "scan_in\[$chain\]"]
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$inst findITerm QN] getNet]
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL"} {
            error "scan_stitch: the design has no port scan_out\[$chain\]"
        }
        set old [$port getNet]
        if {$old ne $net} {
            if {$old ne "NULL"} {
                $port disconnect
            }
            $port connect $net
            scan_prune $old
        }
    }

    # Report
    set report_file $::build/scan_chains.txt
    if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
        set report_file $::env(SCAN_CHAIN_REPORT)
    }
    file mkdir [file dirname $report_file]
    set report [open $report_file w]
    puts $report [format "# %-5s %-5s %7s  %-9s %-40s %s" chain clock length polarity first last]

    set lengths {}
    dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
        set length   [llength $order]
        set polarity [expr {$length % 2 ? "inverted" : "true"}]
        set first    [[lindex $order 0] getName]
        set last     [[lindex $order end] getName]
        set line     [format "  %-5d %-5s %7d  %-9s %-40s %s" \
                          $chain [dict get $clocks $chain] $length $polarity $first $last]
        puts $report $line
        puts "scan_stitch:$line"
        if {$chain != $aclk_chain} {
            lappend lengths $length
        }
    }
    close $report

    puts [format "scan_stitch: clk  %6d flops on %2d chains of %d to %d" [llength $clk_flops] \
              [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
    puts [format "scan_stitch: aclk %6d flops on chain %d" [llength $aclk_flops] $aclk_chain]
    puts "scan_stitch: $moved chain ends moved off synchroniser flops"
    puts "scan_stitch: report in $report_file"
}

scan_stitch
