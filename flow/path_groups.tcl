# =============================================================================
# path_groups.tcl: worst setup paths of the ACS array groups
# =============================================================================

# -----------------------------------------------------------------------------
# Array registers by name
# -----------------------------------------------------------------------------

proc acs_setting {name} {
    if {![info exists ::$name]} {
        error "setting $name is missing"
    }
    return [set ::$name]
}

# Instance path of an array from its region pattern, so that {u_forward.*}
# gives u_forward and {u_ifec.u_forward.*} gives u_ifec.u_forward
proc acs_array_path {array} {
    set patterns [acs_setting region_$array]
    if {[llength $patterns] != 1 || ![regexp {^(.+)\.\*$} [lindex $patterns 0] -> path]} {
        error "region_$array must be one pattern ending in .*, not '$patterns'"
    }
    return $path
}

# Patterns of a setting with ARRAY standing for the array's instance path
proc acs_patterns {array setting} {
    set path [acs_array_path $array]
    return [lmap pattern [acs_setting $setting] { string map [list ARRAY $path] $pattern }]
}

# Registers whose names, without escapes, match any of the patterns
proc acs_registers {patterns} {
    set found {}
    foreach cell [all_registers -cells] {
        set name [string map {\\ ""} [get_full_name $cell]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Five worst setup paths of each array's loop (state registers to their D
# pins) and of its branch metric registers into the same pins, at whatever
# parasitics the stage has set. Paths go to the report, one line a path to
# the log.
proc report_acs_groups {name report} {
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel "ACS groups of $name, five worst setup paths each"
    close $channel

    foreach array [acs_setting acs_arrays] {
        set state  [acs_registers [acs_patterns $array acs_state_registers]]
        set branch [acs_registers [acs_patterns $array acs_branch_registers]]
        if {[llength $state] == 0 || [llength $branch] == 0} {
            error "$array: [llength $state] state and [llength $branch] branch metric registers found"
        }
        set ends [get_pins -of_objects $state -filter "name == D"]

        foreach {group from} [list "$array ACS loop" $state "$array branch metrics" $branch] {
            set paths [find_timing_paths -path_delay max -from $from -to $ends \
                -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                puts [format "%-26s no path" $group]
                continue
            }
            foreach path $paths {
                puts [format "%-26s %8.1f ps  %s -> %s" $group [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
            set channel [open $report a]
            puts $channel "\n== $group"
            close $channel
            report_checks -path_delay max -from $from -to $ends -group_path_count 5 \
                -fields {slew cap fanout} -digits 1 >> $report
        }
    }
}

# -----------------------------------------------------------------------------
# Table by group and corner
# -----------------------------------------------------------------------------

# Worst setup and hold slack of the block, of each array's loop and branch
# metric registers, and into the scan enable pins, at each corner of the
# stage. A group that the constraints leave untimed shows a dash.
proc report_group_table {name report corners} {
    set groups [list [list block {} {}]]
    foreach array [acs_setting acs_arrays] {
        set state  [acs_registers [acs_patterns $array acs_state_registers]]
        set branch [acs_registers [acs_patterns $array acs_branch_registers]]
        set ends   [get_pins -of_objects $state -filter "name == D"]
        lappend groups [list "$array ACS loop" $state $ends]
        lappend groups [list "$array branch metrics" $branch $ends]
    }
    set enable [get_pins -quiet -hierarchical */SE]
    if {[llength $enable] == 0} {
        error "no SE pins found"
    }
    lappend groups [list "scan enable pins" {} $enable]

    set header [format "%-26s" group]
    foreach check {setup hold} {
        foreach corner $corners {
            append header [format " %11s" "$check $corner"]
        }
    }
    set lines [list "Worst slack by group at $name, ps" $header]
    foreach group $groups {
        lassign $group label from to
        set line [format "%-26s" $label]
        foreach {check delay} {setup max hold min} {
            foreach corner $corners {
                set options [list -path_delay $delay -sort_by_slack]
                if {[llength $corners] > 1} {
                    lappend options -scenes $corner
                }
                if {[llength $from]} {
                    lappend options -from $from
                }
                if {[llength $to]} {
                    lappend options -to $to
                }
                set paths [find_timing_paths {*}$options]
                if {[llength $paths] == 0} {
                    append line [format " %11s" -]
                } else {
                    append line [format " %11.1f" [get_property [lindex $paths 0] slack]]
                }
            }
        }
        lappend lines $line
    }
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
