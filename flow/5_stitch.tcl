# =============================================================================
# 5_stitch.tcl: scan chains stitched by placement
# =============================================================================

source flow/common.tcl
open_stage 4_gplace

if {[file exists flow/scan_stitch.tcl]} {
    source flow/scan_stitch.tcl
} else {
    puts "no flow/scan_stitch.tcl, chains left unstitched"
}

save_stage 5_stitch 1
write_verilog $build/5_stitch.v
