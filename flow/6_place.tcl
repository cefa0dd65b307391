# =============================================================================
# 6_place.tcl: repair, legal placement and placed timing
# =============================================================================

source flow/common.tcl
open_stage 5_stitch

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Every switching port gets a buffer beside its pin
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing 6_place
report_design_area

save_stage 6_place 1
write_verilog $build/6_place.v
