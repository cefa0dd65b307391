# =============================================================================
# common.tcl: shared steps of the layout stages
# =============================================================================

# A derivative level names its own settings file, which sources this one's
set flow_config flow/config.tcl
if {[info exists ::env(FLOW_CONFIG)]} {
    set flow_config $::env(FLOW_CONFIG)
}
source $flow_config

proc read_views {} {
    global tech_lef cell_lefs slow_libs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

proc set_stage_timing {} {
    global sdc_file platform dont_use m8_resistance m9_resistance
    read_sdc $sdc_file
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_dont_use $dont_use
}

proc open_stage {name} {
    global build
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_db $build/$name.odb
    set_stage_timing
    set_routing_layers -signal $::signal_bottom-$::signal_top -clock $::clock_bottom-$::signal_top
}

# Slow and fast corners together, for the stages from the clock tree on
proc open_stage_corners {name} {
    global build corners slow_libs fast_libs
    # A level may time the stages from the clock tree on with its own file
    if {[info exists ::tree_sdc_file]} {
        set ::sdc_file $::tree_sdc_file
    }
    define_corners {*}$corners
    foreach lib $slow_libs {
        read_liberty -corner [lindex $corners 0] $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner [lindex $corners 1] $lib
    }
    read_db $build/$name.odb
    set_stage_timing
    set_routing_layers -signal $::signal_bottom-$::signal_top -clock $::clock_bottom-$::signal_top
    set ::stage_corners $corners
}

# Propagated clocks and port budgets against the built tree
proc set_built_clocks {} {
    global sdc_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

proc save_stage {name {with_def 0}} {
    global build
    write_db $build/$name.odb
    if {$with_def} {
        write_def $build/$name.def
    }
}

# The placed database that the clock trees and the trial global route start
# from: 6_spares where the level's make settings run the spare stage
proc placed_stage {} {
    if {[info exists ::env(PLACED_STAGE)]} {
        return $::env(PLACED_STAGE)
    }
    return 6_place
}

# A cell of the spare stage, which no later stage sizes, swaps, moves or
# removes
proc is_spare {inst} {
    return [string match "${::spare_prefix}*" [$inst getName]]
}

# Instances whose flat names match any of the patterns
proc find_insts {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Registers whose flat names match any of the patterns, as timing objects
proc find_registers {patterns} {
    set found {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

proc report_stage_timing {name} {
    global build region_forward region_backward
    set report $build/reports/$name.timing.rpt
    file mkdir $build/reports
    set forward  [find_registers $region_forward]
    set backward [find_registers $region_backward]

    report_worst_slack -max > $report
    report_worst_slack -min >> $report
    report_tns >> $report
    report_wns >> $report
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

    puts "== $name timing =="
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_wns

    # Loop and branch-metric groups of each array, where the level names them
    if {[info exists ::acs_arrays]} {
        source flow/path_groups.tcl
        report_acs_groups $name $build/reports/$name.acs_groups.rpt
        set stage_corners [expr {[info exists ::stage_corners] ? $::stage_corners : {ss}}]
        report_group_table $name $build/reports/$name.groups.rpt $stage_corners
    }

    # ACS recursion, each array on its own
    foreach {label cells} [list forward $forward backward $backward] {
        if {[llength $cells] == 0} {
            puts "no $label ACS registers found"
            continue
        }
        set pins [get_pins -of_objects $cells -filter "direction == input"]
        set loop $build/reports/$name.acs_$label.rpt
        report_checks -path_delay max -from $cells -to $pins -group_path_count 5 -digits 1 > $loop
        set path [find_timing_paths -path_delay max -from $cells -to $pins]
        if {[llength $path] > 0} {
            puts [format "ACS %-8s loop slack %.1f ps" $label [get_property [lindex $path 0] slack]]
        }
    }
}

# Options of setup repair. Under a threshold-voltage plan the repair keeps
# each cell's flavour, because the plan's restore would take a swap back.
proc setup_repair_options {} {
    if {[info exists ::vt_plan] && $::vt_plan} {
        return {-skip_vt_swap}
    }
    return {}
}

# Names of the cells that stand now, to tell the cells that a step adds
proc cell_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# The placer keeps every cell outside the regions that is not a member of one,
# so clock, repair and hold buffers land beyond the region that they serve,
# up to 90 um from their loads. Where a level asks for it, each cell added
# since the snapshot joins the region of the cells it connects to, if most of
# them are members of that region, and moves to their centre inside it.
# Legal placement has to follow.
proc adopt_new_cells {before} {
    if {![info exists ::adopt_new_cells] || !$::adopt_new_cells} {
        return
    }
    set block [ord::get_db_block]
    set adopted 0
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} {
            continue
        }
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set count [dict create]
        set connected 0
        set sum_x [dict create]
        set sum_y [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} {
                    continue
                }
                incr connected
                set group [$peer getGroup]
                if {$group eq "NULL"} {
                    continue
                }
                set name [$group getName]
                dict incr count $name
                lassign [$peer getLocation] x y
                dict incr sum_x $name $x
                dict incr sum_y $name $y
            }
        }
        if {$connected == 0 || [dict size $count] == 0} {
            continue
        }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
        set members [dict get $count $best]
        if {2 * $members <= $connected} {
            continue
        }
        set group [$block findGroup $best]
        set region [$group getRegion]
        $group addInst $inst
        incr adopted

        # A cell outside the region's box moves into it, toward the centre of
        # its peers there, and one inside stays where it was put
        set box [lindex [$region getBoundaries] 0]
        lassign [$inst getLocation] x y
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y + $height <= [$box yMax]} {
            continue
        }
        set x [expr {[dict get $sum_x $best] / $members}]
        set y [expr {[dict get $sum_y $best] / $members}]
        set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        incr moved
    }
    puts "new cells joined to the region of their peers: $adopted, moved into it: $moved"
}

# Every region with its box and members, taken off the block
proc lift_regions {} {
    set block [ord::get_db_block]
    set lifted {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        foreach group [$region getGroups] {
            lappend lifted [list [$group getName] [$region getRegionType] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]]
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
    return $lifted
}

proc restore_regions {lifted} {
    set block [ord::get_db_block]
    foreach item $lifted {
        lassign $item name type box insts
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $type
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region $name]
        foreach inst $insts {
            $group addInst $inst
        }
    }
}

# Options of hold repair. A level may keep hold buffers off paths with less
# setup slack than a guard, because the routed wires still take some.
proc hold_repair_options {} {
    if {[info exists ::hold_setup_guard]} {
        return [list -setup_margin $::hold_setup_guard]
    }
    return {}
}

# The plan's flavours put back on new and changed cells after a repair,
# counted by region and class into the stage's report, and checked
proc vt_plan_after_repair {stage} {
    if {![info exists ::vt_plan] || !$::vt_plan} {
        return
    }
    uplevel #0 source flow/vt_plan.tcl
    vt_plan_restore
    vt_plan_count $::build/reports/$stage.vt.rpt
    if {[vt_plan_check] > 0} {
        error "the threshold-voltage plan does not hold after $stage"
    }
}

# Cells by region, flavour and class into the stage's report, where a level
# has a threshold-voltage plan
proc vt_plan_report {stage} {
    if {![info exists ::vt_plan] || !$::vt_plan} {
        return
    }
    uplevel #0 source flow/vt_plan.tcl
    vt_plan_count $::build/reports/$stage.vt.rpt
    if {[vt_plan_check] > 0} {
        error "the threshold-voltage plan does not hold at $stage"
    }
}

# Usage and capacity of every global-route cell by direction, over the
# signal layers, into a CSV for the congestion map
proc write_gcell_map {file} {
    set block  [ord::get_db_block]
    set grid   [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set layers {}
    foreach name [list $::signal_bottom $::signal_top] {
        lappend bounds [[[$block getTech] findLayer $name] getRoutingLevel]
    }
    foreach layer [[$block getTech] getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= [lindex $bounds 0] && $level <= [lindex $bounds 1]} {
            lappend layers $layer
        }
    }
    set map [open $file w]
    puts $map "x0,y0,x1,y1,h_usage,h_capacity,v_usage,v_capacity"
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
            set use [dict create HORIZONTAL 0 VERTICAL 0]
            set cap [dict create HORIZONTAL 0 VERTICAL 0]
            foreach layer $layers {
                set direction [$layer getDirection]
                dict set use $direction [expr {[dict get $use $direction] + [$grid getUsage $layer $i $j]}]
                dict set cap $direction [expr {[dict get $cap $direction] + [$grid getCapacity $layer $i $j]}]
            }
            puts $map [join [list [lindex $grid_x $i] [lindex $grid_y $j] [lindex $grid_x $i+1] [lindex $grid_y $j+1] \
                [dict get $use HORIZONTAL] [dict get $cap HORIZONTAL] [dict get $use VERTICAL] [dict get $cap VERTICAL]] ,]
        }
    }
    close $map
}

# Worst setup and hold slack over both corners
proc worst_slacks {} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
    return [list $setup $hold]
}

# Worst slack, failing endpoints and their total, each corner on its own
proc report_corner_timing {name} {
    global build corners
    set report $build/reports/$name.corners.rpt
    set lines {}
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $paths {
                set total [expr {$total + [get_property $path slack]}]
            }
            set worst [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
            set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
            lappend lines [format "corner %-3s %-5s worst %8.1f ps  failing %5d  total %9.1f ps" \
                $corner $check $slack [llength $paths] $total]
        }
    }
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# Markers that the router left in its report
proc router_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $markers
}
