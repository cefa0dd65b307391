# =============================================================================
# check_floorplan.tcl: placed design against the floorplan rules
# =============================================================================

set flow_config flow/config.tcl
if {[info exists ::env(FLOW_CONFIG)]} {
    set flow_config $::env(FLOW_CONFIG)
}
source $flow_config

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set faults 0

proc verdict {ok item text} {
    global faults
    if {$ok} {
        puts [format "pass  %-12s %s" $item $text]
    } else {
        puts [format "FAIL  %-12s %s" $item $text]
        incr faults
    }
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set die_w [um [$die dx]]
set die_h [um [$die dy]]
if {[info exists die_width]} {
    verdict [expr {abs($die_w - $die_width) < 0.001 && abs($die_h - $die_height) < 0.001}] outline \
        [format "die %.3f x %.3f um, frozen at %.3f x %.3f um" $die_w $die_h $die_width $die_height]
} else {
    # A trial outline is checked against the rule that sets it. The netlist
    # of the floorplan, with each flop at the area of its scan twin, and the
    # SRAMs fill the core to the utilization, rounded to whole rows and sites.
    # The placed DEF cannot serve, because placement adds buffers.
    set netlist_def $build/2_floorplan.def
    if {[info exists ::env(NETLIST_DEF)]} {
        set netlist_def $::env(NETLIST_DEF)
    }
    set rows [$block getRows]
    if {[llength $rows] == 0 || [catch {open $netlist_def} stream]} {
        verdict 0 outline "no rows in the DEF, or no floorplan netlist $netlist_def"
    } else {
        set site_w [um [[[lindex $rows 0] getSite] getWidth]]
        set row_h  [um [[[lindex $rows 0] getSite] getHeight]]
        set fill_area 0.0
        set scan_cells 0
        set scan_flops 0
        set unknown {}
        set body 0
        while {[gets $stream line] >= 0} {
            if {[regexp {^COMPONENTS } $line]} {
                set body 1
            } elseif {[regexp {^END COMPONENTS} $line]} {
                break
            } elseif {$body && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
                set master [[ord::get_db] findMaster $name]
                if {$master eq "NULL"} {
                    lappend unknown $name
                    continue
                }
                if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
                    continue
                }
                if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
                    set master [[ord::get_db] findMaster "SDFHx${drive}_${suffix}"]
                    if {$master eq "NULL"} {
                        lappend unknown "SDFHx${drive}_${suffix}"
                        continue
                    }
                    incr scan_flops
                }
                if {![$master isBlock]} {
                    incr scan_cells
                }
                set fill_area [expr {$fill_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
        close $stream

        set margins [expr {$die_h - [um [$core dy]]}]
        set target  [expr {$fill_area / $utilization}]
        set linear  [expr {$margins * ($aspect - 1)}]
        set height  [expr {(sqrt($linear ** 2 + 4 * $aspect * $target) - $linear) / (2 * $aspect)}]
        set width   [expr {$aspect * $die_h - $margins}]
        set ok [expr {$scan_cells > 0 && [llength $unknown] == 0 &&
                      abs([um [$core dy]] - $height) <= $row_h / 2 + 0.01 &&
                      abs([um [$core dx]] - $width) <= $site_w / 2 + 0.001}]
        verdict $ok outline [format "trial core %.1f x %.1f rows and sites, the rule gives %.1f x %.1f" \
            [expr {[um [$core dy]] / $row_h}] [expr {[um [$core dx]] / $site_w}] \
            [expr {$height / $row_h}] [expr {$width / $site_w}]]
        puts [format "      %-12s %d cells, %d of them flops at their scan twin's area, and SRAMs, %.1f um2, %.2f%% of the core" \
            fill $scan_cells $scan_flops $fill_area [expr {100 * $fill_area / ([um [$core dx]] * [um [$core dy]])}]]
        if {[llength $unknown] > 0} {
            puts "      masters not in the LEFs: [lrange $unknown 0 7]"
        }
    }
}
verdict [expr {abs($die_w / $die_h - $aspect) < 0.005}] aspect \
    [format "%.4f wide to tall, %.2f specified" [expr {$die_w / $die_h}] $aspect]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set cell_area 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
    } elseif {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
        continue
    } else {
        lappend cells $inst
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used      [expr {$cell_area / $core_area}]
verdict [expr {$used >= $utilization - 0.01 && $used <= $max_utilization}] utilization \
    [format "%.1f%% of %.0f um2, from %.0f%% up to %.0f%%" [expr {100 * $used}] $core_area \
        [expr {100 * $utilization - 1}] [expr {100 * $max_utilization}]]

# -----------------------------------------------------------------------------
# SRAM group
# -----------------------------------------------------------------------------

verdict [expr {[llength $srams] == 4}] macros "[llength $srams] $sram_master found"

set west {}
set east {}
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    verdict [expr {[$box yMin] == [$core yMin] || [string match *high* $name]}] south \
        "$name at y [um [$box yMin]] um"
    if {[$box xMin] < ([$core xMin] + [$core xMax]) / 2} {
        lappend west $inst
        verdict [expr {[$inst getOrient] eq "MY"}] orientation "$name [$inst getOrient], west column wants MY"
    } else {
        lappend east $inst
        verdict [expr {[$inst getOrient] eq "R0"}] orientation "$name [$inst getOrient], east column wants R0"
    }
}
if {[llength $west] == 2 && [llength $east] == 2} {
    set channel [um [expr {[[[lindex $east 0] getBBox] xMin] - [[[lindex $west 0] getBBox] xMax]}]]
    verdict [expr {abs($channel - $sram_channel) < 1.0}] channel [format "%.2f um between the columns" $channel]
} else {
    verdict 0 channel "columns hold [llength $west] and [llength $east] macros"
}

# Keep-out: no standard cell within the halo of a macro
set halo [expr {round($sram_halo * $dbu) - 1}]
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach sram $srams {
        set keep [$sram getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] keep-out "$intruders cells within $sram_halo um of a macro"

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {edge patterns} [list left $pins_west right $pins_east top $pins_north bottom $pins_south] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    set box [$bterm getBBox]
    switch $side {
        left    { set ok [expr {[$box xMin] == [$die xMin]}] }
        right   { set ok [expr {[$box xMax] == [$die xMax]}] }
        top     { set ok [expr {[$box yMax] == [$die yMax]}] }
        bottom  { set ok [expr {[$box yMin] == [$die yMin]}] }
        default { set ok 0 }
    }
    if {!$ok} {
        lappend wrong $name
    }
}
verdict [expr {[llength $wrong] == 0}] pins "[llength $wrong] ports off their edge [lrange $wrong 0 7]"

# -----------------------------------------------------------------------------
# Routing layers and the M7 reservation
# -----------------------------------------------------------------------------

set layers [list M1 M2 M3 M4 M5 M6 M7]
verdict [expr {$signal_top eq "M7" && $signal_bottom in $layers && $clock_bottom in $layers}] layers \
    "signal $signal_bottom to $signal_top, clock $clock_bottom to $signal_top"

set m7       [[$block getTech] findLayer $reserved_layer]
set grid     [$block findTrackGrid $m7]
set first    [lindex [$grid getGridX] 0]
set step     [expr {$reserved_every * ([lindex [$grid getGridX] 1] - $first)}]
set half     [expr {[$m7 getWidth] / 2}]
set expected [expr {([$die xMax] - $first - $half) / $step + 1}]
set found    0
set misplaced 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} {
        continue
    }
    incr found
    if {([$box xMin] + $half - $first) % $step != 0 || [$box getDY] < [$die dy]} {
        incr misplaced
    }
}
verdict [expr {$found == $expected && $misplaced == 0}] reservation \
    "$found M7 blockages, $expected expected, $misplaced off a reserved track"

# Supply shapes on M7 keep their spacing to every reserved track
set space [$m7 getSpacing]
set clashes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set shapes {}
            if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"} {
                lassign [$sbox getViaXY] x y
                foreach box [[$sbox getBlockVia] getBoxes] {
                    if {[$box getTechLayer] eq $m7} {
                        lappend shapes [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]
                    }
                }
            } elseif {![$sbox isVia] && [$sbox getTechLayer] eq $m7} {
                lappend shapes [$sbox xMin] [$sbox xMax]
            }
            foreach {x0 x1} $shapes {
                set low  [expr {$x0 - $space - $half - $first}]
                set high [expr {$x1 + $space + $half - $first}]
                if {(floor(double($low) / $step) + 1) * $step < $high} {
                    incr clashes
                }
            }
        }
    }
}
verdict [expr {$clashes == 0}] M7-grid "$clashes supply shapes on or beside a reserved track"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

set chain_file $build/scan_chains.txt
if {![file exists $chain_file]} {
    verdict 0 scan "no chain report $chain_file"
} else {
    set chains 0
    set aclk_chains 0
    set mixed 0
    set stream [open $chain_file]
    while {[gets $stream line] >= 0} {
        if {[string match #* $line] || [llength $line] < 2} {
            continue
        }
        incr chains
        switch [lindex $line 1] {
            clk     { }
            aclk    { incr aclk_chains }
            default { incr mixed }
        }
    }
    close $stream
    verdict [expr {$chains == $scan_chains && $aclk_chains == 1 && $mixed == 0}] scan \
        "$chains chains, $aclk_chains on aclk, $mixed on mixed or unknown clocks"
}

puts "$faults faults"
if {$faults > 0} {
    exit 1
}
