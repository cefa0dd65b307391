# =============================================================================
# placed_paths.tcl: worst setup slack by path group of a layout stage
# =============================================================================

source flow/common.tcl
source flow/path_groups.tcl

set stage  $::env(PLACED_PATHS_STAGE)
set report $::env(PLACED_PATHS_REPORT)

open_stage $stage
if {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    set parasitics placement
} else {
    set parasitics "global route"
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# The instance prefix of the level, u_ifec. where the slice sits in a wrapper
regexp {^(.*)u_combine\.\*$} [lindex $region_combine 0] -> top

set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend names [$inst getName]
    }
}
if {[llength $names] == 0} {
    error "no SRAM macros found"
}
set macros [get_cells $names]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != $sram_clock_pin"]

proc data_pins {registers} {
    return [get_pins -of_objects $registers -filter "name == D"]
}

set groups [list [list block {} {}]]
foreach array [acs_setting acs_arrays] {
    set state  [acs_registers [acs_patterns $array acs_state_registers]]
    set branch [acs_registers [acs_patterns $array acs_branch_registers]]
    if {[llength $state] == 0 || [llength $branch] == 0} {
        error "$array: [llength $state] state and [llength $branch] branch metric registers found"
    }
    lappend groups [list "$array ACS loop" $state [data_pins $state]]
    lappend groups [list "$array branch metrics" $branch [data_pins $state]]
}
set combine [find_registers [list ${top}u_combine.*]]
set control [find_registers [list ${top}u_control.*]]
if {[llength $combine] == 0 || [llength $control] == 0} {
    error "[llength $combine] combine and [llength $control] control registers found"
}
lappend groups [list "combine" {} [data_pins $combine]]
lappend groups [list "control" $control {}]
lappend groups [list "SRAM read" $macros {}]
lappend groups [list "SRAM write" {} $macro_inputs]
lappend groups [list "input stream ports" [get_ports {in_* rst_n}] {}]
lappend groups [list "output stream ports" {} [get_ports out_*]]
lappend groups [list "AXI inputs" [get_ports -filter "direction == input" {axi_* aresetn}] {}]
lappend groups [list "AXI outputs" {} [get_ports -filter "direction == output" axi_*]]

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set lines [list "Worst setup slack by group at $stage, SS, $parasitics parasitics, ps" \
    [format "%-26s %9s  %s" group slack "endpoint"]]
foreach group $groups {
    lassign $group label from to
    set options {-path_delay max -sort_by_slack}
    if {[llength $from]} {
        lappend options -from $from
    }
    if {[llength $to]} {
        lappend options -to $to
    }
    set paths [find_timing_paths {*}$options]
    if {[llength $paths] == 0} {
        lappend lines [format "%-26s %9s" $label -]
        continue
    }
    set path [lindex $paths 0]
    lappend lines [format "%-26s %9.1f  %s" $label [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
