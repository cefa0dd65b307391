# =============================================================================
# 14_sdc.tcl: constraints of one mode as applied to the layout
# =============================================================================

# The level's settings, and the database that it hands off
set flow_config flow/config.tcl
if {[info exists ::env(FLOW_CONFIG)]} {
    set flow_config $::env(FLOW_CONFIG)
}
source $flow_config
set handoff $::env(HANDOFF_STAGE)

set mode $::env(MODE)

# The shift mode times the scan enable. A level with constraints of its own
# names them in its settings.
if {![info exists mode_sdcs]} {
    set mode_sdcs {func constraints/func.sdc shift constraints/shift_se.sdc}
}
set mode_sdc [dict get $mode_sdcs $mode]

# -----------------------------------------------------------------------------
# Routed block at both corners
# -----------------------------------------------------------------------------

define_corners {*}$corners
foreach lib $slow_libs {
    read_liberty -corner [lindex $corners 0] $lib
}
foreach lib $fast_libs {
    read_liberty -corner [lindex $corners 1] $lib
}
read_db $build/$handoff.odb
foreach corner $corners {
    read_spef -corner $corner $build/$handoff.spef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers of the
# built tree, and the written file holds the reference pins that were chosen
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

set views $build/views
file mkdir $views
set out [expr {$mode eq "func" ? "$views/$design.sdc" : "$views/${design}_$mode.sdc"}]
write_sdc -digits 2 $out
puts "constraints of mode $mode written: $out"
