# =============================================================================
# 16_metal_eco.tcl: functional change in spare cells and metal only
# =============================================================================

source flow/common.tcl

# Kept here rather than in config.tcl, whose checksum every earlier stage reads
set eco_edits       $build/eco/edits.txt
set eco_layers      M2-M4

open_stage_corners 15_scan_enable
set_built_clocks
foreach corner $corners {
    read_spef -corner $corner $build/15_scan_enable.spef
}
report_corner_timing 16_metal_eco_before

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Free spares
# -----------------------------------------------------------------------------

# A spare is free while every input sits on its group's tie net and its
# output drives nothing
proc spare_is_free {inst} {
    regexp "^(${::spare_prefix}g\\d+)_" [$inst getName] -> group
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || [$net getName] ne "${group}_lo"} {
            return 0
        }
    }
    return 1
}

# The free spare of a function nearest a point, in database units
proc nearest_spare {function x y} {
    global block
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![regexp "^${::spare_prefix}g\\d+_${function}(_\[a-z\])?\$" [$inst getName]]} {
            continue
        }
        if {![spare_is_free $inst]} {
            continue
        }
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

set channel [open $eco_edits]
set edits [lmap line [split [string trim [read $channel]] \n] { lindex $line 0 }]
close $channel
if {[llength $edits] == 0} {
    error "ECO: no edits in $eco_edits"
}

set cell_names [cell_names]
set touched [dict create]
set used {}

foreach edit $edits {
    set register [$block findInst [dict get $edit instance]]
    if {$register eq "NULL"} {
        error "ECO: no register [dict get $edit instance]"
    }
    lassign [$register getLocation] rx ry
    puts "ECO edit: [dict get $edit register]: [dict get $edit rows_changed] next-state rows change"

    foreach gate [dict get $edit gates] {
        set function [dict get $gate function]
        set spare [nearest_spare $function $rx $ry]
        if {$spare eq ""} {
            error "ECO: no free spare $function"
        }
        lassign [$spare getLocation] sx sy
        regexp "^(${spare_prefix}g\\d+)_" [$spare getName] -> group
        set tie_net [find_net ${group}_lo]

        # Off the tie net; the spare and its tie net are released from
        # dont_touch for the reconnection, and the tie net is held again
        $spare setDoNotTouch 0
        $tie_net setDoNotTouch 0
        foreach iterm [$spare getITerms] {
            if {[$iterm getNet] eq $tie_net} {
                $iterm disconnect
            }
        }
        $tie_net setDoNotTouch 1
        dict set touched [$tie_net getName] $tie_net

        # Inputs on their nets, the output on a new one
        foreach {pin net_name} [dict get $gate inputs] {
            set net [find_net $net_name]
            [$spare findITerm $pin] connect $net
            dict set touched $net_name $net
        }
        set output [odb::dbNet_create $block [dict get $gate output]]
        [$spare findITerm Y] connect $output
        dict set touched [$output getName] $output

        # The load moves from the old net to the new one
        if {[dict exists $gate load]} {
            lassign [dict get $gate load] load_name load_pin
            set load [[$block findInst $load_name] findITerm $load_pin]
            set old_net [$load getNet]
            $load disconnect
            $load connect $output
            dict set touched [$old_net getName] $old_net
        }

        set pins {}
        foreach iterm [$spare getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
            }
        }
        lappend used [$spare getName]
        puts [format "ECO spare used: %s %s at (%.3f, %.3f) um, %.1f um from %s: %s" \
            [$spare getName] [[$spare getMaster] getName] [expr {double($sx) / $dbu}] \
            [expr {double($sy) / $dbu}] [expr {double(abs($sx - $rx) + abs($sy - $ry)) / $dbu}] \
            [dict get $edit register] [join $pins { }]]
    }
}

# No cell may be added, removed, moved or resized
set changed_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $cell_names [$inst getName]]} {
        incr changed_cells
    }
}
if {$changed_cells > 0 || [dict size $cell_names] != [llength [$block getInsts]]} {
    error "ECO: the cell list changed"
}
puts "cells added: 0, removed: 0"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Only the touched nets are routed again, on the lowest metals, so that the
# masks from V4 up stay as they were
set_routing_layers -signal $eco_layers -clock $clock_bottom-$signal_top
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO nets rerouted: [dict size $touched]: [join [lsort [dict keys $touched]] { }]"
global_route -end_incremental
detailed_route -droute_end_iter $route_iterations \
    -output_drc $build/reports/16_metal_eco.drc.rpt -verbose 1
set markers [router_markers $build/reports/16_metal_eco.drc.rpt]
puts "router violations after the ECO: $markers"
if {$markers > 0} {
    error "the router left $markers violations"
}

# -----------------------------------------------------------------------------
# Database, views and parasitics
# -----------------------------------------------------------------------------

# Fill is unchanged, because no cell moved
save_stage 16_metal_eco 1
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/16_metal_eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/16_metal_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build/16_metal_eco.spef
}
report_corner_timing 16_metal_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
