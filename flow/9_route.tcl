# =============================================================================
# 9_route.tcl: global and detailed route with routed timing
# =============================================================================

source flow/common.tcl
open_stage_corners 8_cts
set_built_clocks

set block [ord::get_db_block]

# The M7 lane reservation stands in the database as obstructions from the
# floorplan, and both routers honour them
set reserved 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
        incr reserved
    }
}
puts "reserved $reserved_layer tracks held as obstructions: $reserved"
if {$reserved == 0} {
    error "the $reserved_layer reservation is missing"
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_bottom-$signal_top $grt_adjustment
set_global_routing_layer_adjustment M6 $grt_adjustment_m6
# The router writes no report when nothing overflows, so an old one must go
file delete -force $build/reports/9_route.congestion.rpt $build/reports/9_route.congestion_repair.rpt
global_route -verbose -congestion_report_file $build/reports/9_route.congestion.rpt

estimate_parasitics -global_routing
report_corner_timing 9_route_global

# -----------------------------------------------------------------------------
# Incremental repair
# -----------------------------------------------------------------------------

# Only where global wires ate into a margin, because the setup repair
# otherwise resizes cells on paths that already meet
lassign [worst_slacks] setup_slack hold_slack
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
    puts [format "repair after global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
    set routed_cells [cell_names]
    global_route -start_incremental
    repair_design
    if {$setup_slack < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin {*}[setup_repair_options]
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
    set_dont_use $hold_cells
    vt_plan_after_repair 9_route_repair
    adopt_new_cells $routed_cells
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/9_route.congestion_repair.rpt
    estimate_parasitics -global_routing
    report_corner_timing 9_route_repair
}

# Usage and capacity of every global-route cell after the trees and repair,
# for the congestion map
write_gcell_map $build/reports/9_route.gcells.csv

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so this is a count only
set antennas [check_antennas -report_file $build/reports/9_route.antenna.rpt]
puts "antenna violations after global route: $antennas"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -droute_end_iter $route_iterations \
    -output_drc $build/reports/9_route.drc.rpt -verbose 1

puts "router violations after detailed route: [router_markers $build/reports/9_route.drc.rpt]"

check_antennas -report_file $build/reports/9_route.antenna_final.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage 9_route 1

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_route.spef
foreach corner $corners {
    read_spef -corner $corner $build/9_route.spef
}

report_corner_timing 9_route
report_stage_timing 9_route
vt_plan_report 9_route
foreach corner $corners {
    report_clock_latency -scenes $corner
    report_clock_skew -setup -scenes $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
