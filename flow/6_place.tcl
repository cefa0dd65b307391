# =============================================================================
# 6_place.tcl: repair, legal placement and placed timing
# =============================================================================

source flow/common.tcl
open_stage 5_stitch

# A partial blockage shapes global placement only. Legal placement would
# refuse the taps under it, so it goes before repair.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Every switching port gets a buffer beside its pin
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[setup_repair_options]

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

# New cells of the repair take their neighbours' flavour
vt_plan_after_repair 6_place

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing 6_place
report_design_area

save_stage 6_place 1
write_verilog $build/6_place.v
