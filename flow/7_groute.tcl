# =============================================================================
# 7_groute.tcl: global route, congestion and routed timing
# =============================================================================

source flow/common.tcl
open_stage 6_place

set_global_routing_layer_adjustment $signal_bottom-$signal_top $grt_adjustment
set_global_routing_layer_adjustment M6 $grt_adjustment_m6
# The router writes no report when nothing overflows, so an old one must go
file delete -force $build/reports/7_groute.congestion.rpt
global_route -verbose \
    -congestion_report_file $build/reports/7_groute.congestion.rpt

estimate_parasitics -global_routing
report_stage_timing 7_groute

save_stage 7_groute 1
