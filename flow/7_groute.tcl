# =============================================================================
# 7_groute.tcl: global route, congestion and routed timing
# =============================================================================

source flow/common.tcl
open_stage [placed_stage]

set_global_routing_layer_adjustment $signal_bottom-$signal_top $grt_adjustment
set_global_routing_layer_adjustment M6 $grt_adjustment_m6
# The router writes no report when nothing overflows, so an old one must go,
# and an empty one then stands for a route without overflow
set congestion $build/reports/7_groute.congestion.rpt
file delete -force $congestion
global_route -verbose -congestion_report_file $congestion
if {![file exists $congestion]} {
    close [open $congestion w]
}

# Usage and capacity of every global-route cell, for the congestion map
write_gcell_map $build/reports/7_groute.gcells.csv

estimate_parasitics -global_routing
report_stage_timing 7_groute

save_stage 7_groute 1
