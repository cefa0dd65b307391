# =============================================================================
# 11_final.tcl: filler cells, supply connections and hand-off views
# =============================================================================

source flow/common.tcl
open_stage 10_eco

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose

# Every site of every row must now hold a cell
set free [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    dict incr free $row_y [expr {[$row getSiteCount] * $site_width}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        dict incr free [[$inst getBBox] yMin] [expr {-[$master getWidth]}]
    }
}
set empty 0
dict for {row_y width} $free {
    if {$width > 0} {
        incr empty [expr {$width / $site_width}]
    }
}
puts "empty sites after fill: $empty"
if {$empty > 0} {
    error "rows are not filled"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

global_connect

set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr taps
    }
}
puts "tap cells kept: $taps"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

vt_plan_report 11_final

save_stage 11_final 1
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/11_final.v
