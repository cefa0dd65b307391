# =============================================================================
# 7_groute.tcl: global route, congestion and routed timing
# =============================================================================

source flow/common.tcl
open_stage 6_place

set_global_routing_layer_adjustment $signal_bottom-$signal_top $grt_adjustment
set_global_routing_layer_adjustment M6 $grt_adjustment_m6
# The router writes no report when nothing overflows, so an old one must go,
# and an empty one then stands for a route without overflow
set congestion $build/reports/7_groute.congestion.rpt
file delete -force $congestion
global_route -verbose -congestion_report_file $congestion
if {![file exists $congestion]} {
    close [open $congestion w]
}

# Usage and capacity of every global-route cell by direction, over the
# signal layers, for the congestion map
set block  [ord::get_db_block]
set grid   [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach name [list $signal_bottom $signal_top] {
    lappend bounds [[[$block getTech] findLayer $name] getRoutingLevel]
}
foreach layer [[$block getTech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= [lindex $bounds 0] && $level <= [lindex $bounds 1]} {
        lappend layers $layer
    }
}
set map [open $build/reports/7_groute.gcells.csv w]
puts $map "x0,y0,x1,y1,h_usage,h_capacity,v_usage,v_capacity"
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set use [dict create HORIZONTAL 0 VERTICAL 0]
        set cap [dict create HORIZONTAL 0 VERTICAL 0]
        foreach layer $layers {
            set direction [$layer getDirection]
            dict set use $direction [expr {[dict get $use $direction] + [$grid getUsage $layer $i $j]}]
            dict set cap $direction [expr {[dict get $cap $direction] + [$grid getCapacity $layer $i $j]}]
        }
        puts $map [join [list [lindex $grid_x $i] [lindex $grid_y $j] [lindex $grid_x $i+1] [lindex $grid_y $j+1] \
            [dict get $use HORIZONTAL] [dict get $cap HORIZONTAL] [dict get $use VERTICAL] [dict get $cap VERTICAL]] ,]
    }
}
close $map

estimate_parasitics -global_routing
report_stage_timing 7_groute

save_stage 7_groute 1
