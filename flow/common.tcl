# =============================================================================
# common.tcl: shared steps of the layout stages
# =============================================================================

source flow/config.tcl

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

# Registers whose flat names match the pattern, as timing objects
proc find_registers {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc report_stage_timing {name} {
    global build
    set report $build/reports/$name.timing.rpt
    file mkdir $build/reports
    set forward  [find_registers {u_forward.*}]
    set backward [find_registers {u_backward.*}]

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
