# =============================================================================
# 3_scan.tcl: scan flip-flop swap on the floorplan
# =============================================================================

source flow/common.tcl
open_stage 2_floorplan

if {[file exists flow/scan_swap.tcl]} {
    source flow/scan_swap.tcl
} else {
    puts "no flow/scan_swap.tcl, netlist kept as synthesized"
}

# Threshold voltage by stage of the ACS loop, where the level asks for it.
# Sizing in the later stages then keeps each cell's flavour, a setting that
# the database carries from here on.
if {[info exists vt_plan] && $vt_plan} {
    source flow/vt_plan.tcl
    vt_plan_apply
    set_opt_config -keep_sizing_vt 1
    vt_plan_count $build/reports/3_scan.vt.rpt
    if {[vt_plan_check] > 0} {
        error "the threshold-voltage plan does not hold after it was applied"
    }
}

save_stage 3_scan
