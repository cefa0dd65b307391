# =============================================================================
# 4_gplace.tcl: timing and routability driven global placement
# =============================================================================

source flow/common.tcl
open_stage 3_scan

set_global_routing_layer_adjustment $signal_bottom-$signal_top $grt_adjustment
set_global_routing_layer_adjustment M6 $grt_adjustment_m6

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_gplace
