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
