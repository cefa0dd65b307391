# =============================================================================
# 15_scan_enable.tcl: scan enable hold repair on the leakage-recovered database
# =============================================================================

# In the shift mode of release 1.1 the scan enable is an input on the shift
# clocks with the mode's port budget, so its hold into every SE pin is timed.
# This stage reports the SE pins of 13_leakage under those constraints and,
# where hold is below se_hold_margin at either corner, puts one delay cell
# where the scan enable tree starts, between the port and the loads of the
# port net.

source flow/common.tcl

# Kept here rather than in config.tcl, whose checksum every earlier stage reads.
# The shift constraints also take the place of the level's layout constraints
# for the stages from the clock tree on.
set sdc_file       constraints/shift_se.sdc
set tree_sdc_file  $sdc_file
# Sign-off read the scan enable's hold at FF 6.6 ps below this stage's figure
# on the release 1.1 layout (7.6 against 14.2 ps), so the stage aims at 20 ps
set se_hold_margin 20.0
set se_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set se_fill_window 2.0

open_stage_corners 13_leakage
set_built_clocks
foreach corner $corners {
    read_spef -corner $corner $build/13_leakage.spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Scan enable pins
# -----------------------------------------------------------------------------

set se_pins [get_pins -hierarchical */SE]
if {[llength $se_pins] == 0} {
    error "no SE pins found"
}

# Worst hold and setup slack into the SE pins at one corner
proc se_worst {corner delay} {
    global se_pins
    set paths [find_timing_paths -path_delay $delay -scenes $corner -to $se_pins -sort_by_slack]
    if {[llength $paths] == 0} {
        error "no timed path into the SE pins at $corner"
    }
    return [get_property [lindex $paths 0] slack]
}

# The worst SE pins of each corner and check, written to a report and the log
proc se_report {label} {
    global build corners se_pins
    set lines {}
    foreach corner $corners {
        foreach {check delay} {hold min setup max} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -to $se_pins \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
            set failing 0
            foreach path $paths {
                if {[get_property $path slack] < 0} {
                    incr failing
                }
            }
            if {[llength $paths] == 0} {
                error "no timed path into the SE pins at $corner"
            }
            lappend lines [format "scan_en %s %s %s: %d pins timed, %d failing, worst %.1f ps" \
                $label $corner $check [llength $paths] $failing [get_property [lindex $paths 0] slack]]
            foreach path [lrange $paths 0 9] {
                lappend lines [format "    %9.1f  %s" [get_property $path slack] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    file mkdir $build/reports
    set channel [open $build/reports/15_scan_enable_$label.rpt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

se_report before
report_corner_timing 15_scan_enable_before

set need [dict create]
foreach corner $corners {
    set slack [se_worst $corner min]
    dict set need $corner [expr {$se_hold_margin - $slack}]
    puts [format "scan_en delay needed at %s: %.1f ps (hold slack %.1f ps, margin %.1f ps)" \
        $corner [dict get $need $corner] $slack $se_hold_margin]
}

# -----------------------------------------------------------------------------
# Delay cell at the tree's start
# -----------------------------------------------------------------------------

set port     [$block findBTerm scan_en]
set port_net [$port getNet]

set repair 0
dict for {corner needed} $need {
    if {$needed > 0} {
        set repair 1
    }
}

set removed_fill {}
if {$repair} {
    # The loads of the port net, buffers of the tree and any SE pin hung there
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            incr sum_x $x
            incr sum_y $y
        }
    }
    set root_x [expr {double($sum_x) / [llength $loads] / $dbu}]
    set root_y [expr {double($sum_y) / [llength $loads] / $dbu}]
    puts [format "scan_en tree starts at %.2f %.2f um with %d loads: %s" \
        $root_x $root_y [llength $loads] [join $loads {, }]]

    # Each candidate's delay at each corner, as the change in the SE slack that
    # it makes with placement-estimated wires, added to the extracted slack
    estimate_parasitics -placement
    set estimated [dict create]
    foreach corner $corners {
        dict set estimated $corner [se_worst $corner min]
    }

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }

    global_route -start_incremental
    insert_buffer -buffer_cell [lindex $se_delay_cells 0] -net [get_nets scan_en] \
        -location [list $root_x $root_y] -buffer_name scan_en_delay -net_name scan_en_delayed
    set delay_inst NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            set delay_inst [$iterm getInst]
        }
    }
    if {$delay_inst eq "NULL" || [llength [$port_net getITerms]] != 1} {
        error "the delay cell is not the only load of the port net"
    }

    set chosen ""
    foreach cell $se_delay_cells {
        $delay_inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set fits 1
        set text {}
        foreach corner $corners {
            set added [expr {[se_worst $corner min] - [dict get $estimated $corner]}]
            lappend text [format "%s adds %.1f ps" $corner $added]
            if {$added < [dict get $need $corner]} {
                set fits 0
            }
        }
        puts "scan_en delay candidate $cell: [join $text {, }]"
        if {$fits} {
            set chosen $cell
            break
        }
    }
    if {$chosen eq ""} {
        error "no delay cell covers the scan_en hold miss"
    }
    puts "scan_en delay cell: [$delay_inst getName] $chosen"

    # ---------------------------------------------------------------------
    # Legal place
    # ---------------------------------------------------------------------

    # The cell goes into the run of fill cells nearest the tree's start that
    # is wide enough for it; those fill cells are taken out and the rest of the
    # run is filled again after. No other cell moves.
    set width  [[$delay_inst getMaster] getWidth]
    set cx     [expr {round($root_x * $dbu)}]
    set cy     [expr {round($root_y * $dbu)}]
    set window [expr {round($se_fill_window * $dbu)}]
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {abs($row_y - $cy) <= $window} {
            dict set rows $row_y $row
        }
    }
    set fill_by_row [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fill_cells} {
            continue
        }
        set box [$inst getBBox]
        if {[dict exists $rows [$box yMin]] && abs([$box xMin] - $cx) <= 4 * $window} {
            dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    set best {}
    dict for {row_y cells} $fill_by_row {
        set site_width [[[dict get $rows $row_y] getSite] getWidth]
        set cells [lsort -integer -index 0 $cells]
        set run_start -1
        set run_end -1
        foreach cell [concat $cells [list {-1 -1 NULL}]] {
            lassign $cell x0 x1 inst
            if {$x0 == $run_end} {
                set run_end $x1
                continue
            }
            # A run ended: the site-aligned place in it nearest the start
            if {$run_end - $run_start >= $width} {
                set x [expr {min(max($cx - $width / 2, $run_start), $run_end - $width)}]
                set x [expr {$run_start + (($x - $run_start) / $site_width) * $site_width}]
                set distance [expr {abs($x + $width / 2 - $cx) + abs($row_y - $cy)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $x $row_y]
                }
            }
            set run_start $x0
            set run_end $x1
        }
    }
    if {$best eq ""} {
        error "no run of fill cells near the scan_en tree start holds the delay cell"
    }
    lassign $best distance place_x place_y
    foreach cell [dict get $fill_by_row $place_y] {
        lassign $cell x0 x1 inst
        if {$x1 > $place_x && $x0 < $place_x + $width} {
            lappend removed_fill [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    $delay_inst setOrient [[dict get $rows $place_y] getOrient]
    $delay_inst setLocation $place_x $place_y
    $delay_inst setPlacementStatus PLACED
    puts [format "scan_en delay cell placed at %.3f %.3f um, %.2f um from the tree start; fill cells taken out: %d" \
        [expr {double($place_x) / $dbu}] [expr {double($place_y) / $dbu}] [expr {double($distance) / $dbu}] \
        [llength $removed_fill]]

    filler_placement $fill_cells
    check_placement -verbose

    # Every site of every row must hold a cell again
    set free [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        set site_width [[$row getSite] getWidth]
        dict incr free $row_y [expr {[$row getSiteCount] * $site_width}]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            dict incr free [[$inst getBBox] yMin] [expr {-[$master getWidth]}]
        }
    }
    set empty 0
    dict for {row_y width} $free {
        if {$width > 0} {
            incr empty [expr {$width / $site_width}]
        }
    }
    puts "empty sites after fill: $empty"
    if {$empty > 0} {
        error "rows are not filled"
    }
    set gone {}
    foreach name $removed_fill {
        if {[$block findInst $name] eq "NULL"} {
            lappend gone $name
        }
    }
    puts "fill cells not put back: [llength $gone]: [join $gone { }]"

    global_connect

    # ---------------------------------------------------------------------
    # Routing
    # ---------------------------------------------------------------------

    # The wires of the port net and the new net are routed again; nothing
    # else changed its pins
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
            lappend added "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    puts "cells added: [llength $added]: [join $added {, }]"
    foreach net [list $port_net [[$delay_inst findITerm Y] getNet]] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations \
        -output_drc $build/reports/15_scan_enable.drc.rpt -verbose 1
    set markers [router_markers $build/reports/15_scan_enable.drc.rpt]
    puts "router violations after the scan_en repair: $markers"
    if {$markers > 0} {
        error "the router left $markers violations"
    }
} else {
    puts "scan_en: hold margin met at both corners, the database is 13_leakage unchanged"
}

# -----------------------------------------------------------------------------
# Database, views and parasitics
# -----------------------------------------------------------------------------

# Saved ahead of extraction, which drops the router's patches
save_stage 15_scan_enable 1
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/15_scan_enable.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/15_scan_enable.spef
foreach corner $corners {
    read_spef -corner $corner $build/15_scan_enable.spef
}

se_report after
report_corner_timing 15_scan_enable
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Below the margin the stage still hands on its database, since sign-off
# judges hold, but the shortfall is printed for the run record
foreach corner $corners {
    set slack [se_worst $corner min]
    if {$slack < 0} {
        error [format "scan_en hold still misses by %.1f ps at %s" [expr {-$slack}] $corner]
    }
    if {$slack < $se_hold_margin} {
        puts [format "scan_en hold margin missed at %s: %.1f ps against %.1f ps" $corner $slack $se_hold_margin]
    }
}
