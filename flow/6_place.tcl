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
repair_timing -setup -setup_margin $setup_margin

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

# Repair keeps each cell's flavour, but its new cells take their neighbours'
if {[info exists vt_plan] && $vt_plan} {
    source flow/vt_plan.tcl
    vt_plan_restore
    vt_plan_count $build/reports/6_place.vt.rpt
    if {[vt_plan_check] > 0} {
        error "the threshold-voltage plan does not hold after repair"
    }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing 6_place
report_design_area

save_stage 6_place 1
write_verilog $build/6_place.v
