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

save_stage 3_scan
