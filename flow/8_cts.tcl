# =============================================================================
# 8_cts.tcl: clock trees, SRAM clocks and repair at two corners
# =============================================================================

source flow/common.tcl
open_stage_corners [placed_stage]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set placed_cells [cell_names]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers. Their clock pins are taken off the net here and hung on
# the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_layer
set_max_transition -clock_path $clock_max_slew [all_clocks]
estimate_parasitics -placement

# Legal placement keeps cells that belong to no region out of every region,
# so the tree builder would put the leaf buffers of an array outside it. Where
# the level asks for it, the regions are lifted while the trees are built and
# the new cells then join the region of their registers.
set lifted {}
if {[info exists adopt_new_cells] && $adopt_new_cells} {
    set lifted [lift_regions]
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -balance_levels {*}$cts_args

if {[llength $lifted]} {
    restore_regions $lifted
    adopt_new_cells $placed_cells
    detailed_placement
}

# -----------------------------------------------------------------------------
# Tree cells
# -----------------------------------------------------------------------------

proc is_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# Register clock pins below a clock net, through the repeaters of the tree
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins {*}[registers_below [$output getNet]]
            }
        }
    }
    return $pins
}

# Earliest and latest rising clk arrival over register clock pins
proc arrival_range {pins corner} {
    set low  1e9
    set high -1e9
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
        if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
            set low  [expr {min($low, $late)}]
            set high [expr {max($high, $late)}]
        }
    }
    return [list $low $high]
}

# The tree builder balances the branches behind clock gates coarsely: on
# ifec64 the registers behind the array gates came up to 60 ps after the rest
# of the tree at SS. Where a level sets a limit, the clock pin of each gate
# with a large branch moves one level up the tree at a time while its latest
# register comes after the latest ungated one, and a move that puts its
# earliest register more than the limit before the earliest ungated one is
# taken back.
if {[info exists gate_lift_limit]} {
    set_built_clocks
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement
    set corner [lindex $corners 0]

    set branches {}
    set gated_pins [dict create]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set pins [registers_below [[$inst findITerm GCLK] getNet]]
        foreach pin $pins {
            dict set gated_pins $pin 1
        }
        if {[llength $pins] >= $gate_lift_branch} {
            lappend branches [list $inst $pins]
        }
    }
    set ungated {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set inst [[$block findInst [get_full_name [$pin instance]]] getName]
        set name "$inst/[get_name $pin]"
        if {![dict exists $gated_pins $name] && ![[[$block findInst $inst] getMaster] isBlock]} {
            lappend ungated $name
        }
    }
    lassign [arrival_range $ungated $corner] tree_low tree_high
    puts [format "ungated registers: %d, clk at SS %.1f to %.1f ps" [llength $ungated] $tree_low $tree_high]

    foreach branch $branches {
        lassign $branch inst pins
        set clock_pin [$inst findITerm CLK]
        for {set lift 0} {$lift < 3} {incr lift} {
            lassign [arrival_range $pins $corner] low high
            if {$high <= $tree_high} {
                break
            }
            set driver [net_driver [$clock_pin getNet]]
            if {$driver eq "NULL" || ![is_repeater $driver]} {
                break
            }
            set from [$clock_pin getNet]
            set to NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set to [$iterm getNet]
                }
            }
            if {$to eq "NULL"} {
                break
            }
            $clock_pin disconnect
            $clock_pin connect $to
            estimate_parasitics -placement
            lassign [arrival_range $pins $corner] new_low new_high
            if {$new_low < $tree_low - $gate_lift_limit} {
                $clock_pin disconnect
                $clock_pin connect $from
                estimate_parasitics -placement
                puts [format "gate %s: %d registers at %.1f to %.1f ps, one level up %.1f to %.1f ps, kept" \
                    [$inst getName] [llength $pins] $low $high $new_low $new_high]
                break
            }
            puts [format "gate %s: %d registers at %.1f to %.1f ps, moved from %s to %s, now %.1f to %.1f ps" \
                [$inst getName] [llength $pins] $low $high [$from getName] [$to getName] $new_low $new_high]
        }
    }
}

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

# Each leaf of the ungated tree that clocks registers, as the list of nets
# from the root down to it
proc register_leaves {path inverted} {
    set net [lindex $path end]
    set leaves {}
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_repeater $inst]} {
            set cell [lindex [get_lib_cells [$master getName]] 0]
            set next [expr {[$cell is_inverter] ? !$inverted : $inverted}]
            lappend leaves {*}[register_leaves [concat $path [repeater_output $inst]] $next]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set drives_registers 1
        }
    }
    if {$drives_registers && !$inverted && [net_driver $net] ne "NULL"} {
        lappend leaves $path
    }
    return $leaves
}

# Each SRAM gets a buffer of its own, fed from the net $sram_clock_tap levels
# above the nearest register leaf, so that it is clocked a little before the
# registers that write it and its inputs need fewer hold buffers
set count 0
foreach item $sram_clocks {
    lassign $item iterm root
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    set best_distance 0
    foreach path [register_leaves [list [$block findNet $root]] 0] {
        lassign [[net_driver [lindex $path end]] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $path
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf of $root for [$inst getName]"
    }
    set tap [lindex $best [expr {max(0, [llength $best] - $sram_clock_tap)}]]
    $iterm connect $tap
    insert_buffer -buffer_cell $sram_buffer \
        -load_pins [get_pins [$inst getName]/$sram_clock_pin] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name sram_clkbuf_$count -net_name sram_clknet_$count
    puts [format "SRAM %-28s fed from %s" [$inst getName] [$tap getName]]
    incr count
}

# -----------------------------------------------------------------------------
# Balance aclk against clk
# -----------------------------------------------------------------------------

set_built_clocks
set_max_transition -clock_path $clock_max_slew [all_clocks]
estimate_parasitics -placement

# The aclk tree is far shallower than the clk tree, and both clocks share
# rising edges, so delay buffers go in at the aclk port until the mean
# arrivals at the registers agree within half a buffer. The gap is averaged
# over both corners because the buffers and the trunk wires scale apart.
proc arrival_gap {targets} {
    set gap 0.0
    dict for {corner target} $targets {
        set gap [expr {$gap + $target - [mean_clock_arrival aclk $corner]}]
    }
    return [expr {$gap / [dict size $targets]}]
}

set aclk_port [$block findBTerm aclk]
lassign [$aclk_port getFirstPinLocation] found port_x port_y
set targets [dict create]
foreach corner $corners {
    dict set targets $corner [mean_clock_arrival clk $corner]
}
# A level may have aclk stop short of clk by a lead, where the routed trees
# were seen to part from the placement estimate
set lead [expr {[info exists aclk_lead] ? $aclk_lead : 0.0}]
set before [arrival_gap $targets]
set previous {}
set step 0.0
for {set added 0} {$added < $balance_limit} {incr added} {
    set gap [arrival_gap $targets]
    if {$previous ne ""} {
        set step [expr {$previous - $gap}]
    }
    if {$gap <= $lead || $gap - $lead < $step / 2} {
        break
    }
    insert_buffer -buffer_cell $delay_buffer -net [get_nets aclk] \
        -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu - 2.0}]] \
        -buffer_name aclk_delay_$added -net_name aclk_delayed_$added
    estimate_parasitics -placement
    set previous $gap
}
puts [format "aclk balanced with %d buffers: clk leads by %.1f ps before, %.1f ps after" \
    $added $before [arrival_gap $targets]]

# Port budgets follow the balanced tree
set_built_clocks
set_max_transition -clock_path $clock_max_slew [all_clocks]
estimate_parasitics -placement
report_corner_timing 8_cts_tree

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# scan_en is held at 0 in this mode, which hides its buffer tree from the
# electrical repair, so the case analysis is lifted for that repair alone
unset_case_analysis [get_ports scan_en]
repair_design
set_built_clocks
set_max_transition -clock_path $clock_max_slew [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin {*}[setup_repair_options]

# Delay cells are barred for synthesis and placement, but they take far less
# area than buffer chains on the SRAM inputs
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
set_dont_use $hold_cells

# Clock and hold buffers stay off SLVT, and new cells take the plan's flavour
vt_plan_after_repair 8_cts

adopt_new_cells $placed_cells
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

proc enable_tree {net} {
    set pins 0
    set buffers 0
    set loads 0
    set widest 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lassign [enable_tree [repeater_output $inst]] more extra wide
            incr pins $more
            incr buffers [expr {$extra + 1}]
            set widest [expr {max($widest, $wide)}]
        } else {
            incr pins
        }
    }
    return [list $pins $buffers [expr {max($widest, $loads)}]]
}

lassign [enable_tree [[$block findBTerm scan_en] getNet]] enable_pins enable_buffers widest
puts "scan_en tree: $enable_pins pins behind $enable_buffers buffers, largest fanout $widest"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_timing 8_cts
report_stage_timing 8_cts
foreach corner $corners {
    report_clock_latency -scenes $corner
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 8_cts 1
