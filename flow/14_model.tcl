# =============================================================================
# 14_model.tcl: Liberty timing model of one mode and corner
# =============================================================================

# The level's settings, and the database that it hands off
set flow_config flow/config.tcl
if {[info exists ::env(FLOW_CONFIG)]} {
    set flow_config $::env(FLOW_CONFIG)
}
source $flow_config
set handoff $::env(HANDOFF_STAGE)

set mode   $::env(MODE)
set corner $::env(CORNER)

# The shift mode times the scan enable. A level with constraints of its own
# names them in its settings.
if {![info exists mode_sdcs]} {
    set mode_sdcs {func constraints/func.sdc shift constraints/shift_se.sdc}
}
set mode_sdc [dict get $mode_sdcs $mode]

# -----------------------------------------------------------------------------
# One corner only
# -----------------------------------------------------------------------------

# Each model is written in a session of its own. With both corners loaded the
# fast model takes the slow clock-to-output figures, which hides hold at the top.
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
foreach lib $libs {
    read_liberty $lib
}
read_db $build/$handoff.odb
read_spef $build/$handoff.spef

# -----------------------------------------------------------------------------
# Constraints without input drivers
# -----------------------------------------------------------------------------

# The model would count the driver of the clock port into every arc, so the
# set_driving_cell lines are left out of a run-time copy of the constraints.
# The project's files that a mode sources are copied in line, so that their
# drivers go too.
proc sdc_lines {file} {
    set channel [open $file]
    set lines {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> sourced]} {
            lappend lines {*}[sdc_lines $sourced]
        } else {
            lappend lines $line
        }
    }
    close $channel
    return $lines
}

set lines [sdc_lines $mode_sdc]
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
puts "model constraints: [expr {[llength $lines] - [llength $kept]}] driver lines left out"

set model_sdc $build/14_model_${mode}_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

set views $build/views
file mkdir $views
report_worst_slack -max
report_worst_slack -min

set name ${design}_${mode}_$corner
write_timing_model -library_name $name -cell_name $design $views/$name.lib
puts "model $mode $corner written: $views/$name.lib"
