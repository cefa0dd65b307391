# =============================================================================
# 10_eco.tcl: timing repair rounds on the routed database
# =============================================================================

source flow/common.tcl
open_stage_corners 9_route
set_built_clocks

# A level may repair slews to a limit under Liberty's, where sign-off's own
# extraction reads them a few picoseconds slower than the stage
if {[info exists eco_max_slew]} {
    set_max_transition $eco_max_slew [current_design]
}

set block [ord::get_db_block]
set spef  $build/9_route.spef

proc read_parasitics {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

if {[file exists $spef]} {
    read_parasitics $spef
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/10_eco.spef
    read_parasitics $build/10_eco.spef
}
report_corner_timing 10_eco_before

# -----------------------------------------------------------------------------
# Repair rounds
# -----------------------------------------------------------------------------

# A level may ask for hold above a floor, not only above zero, on the
# extracted parasitics
set hold_floor [expr {[info exists eco_hold_floor] ? $eco_hold_floor : 0.0}]

# Pins over their slew or capacitance limit, by the timer's own check
proc limit_violators {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    return [regexp -all {VIOLATED} $text]
}

set edited 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    lassign [worst_slacks] setup_slack hold_slack
    set violators [limit_violators]
    if {$setup_slack >= 0 && $hold_slack >= $hold_floor && $violators == 0} {
        break
    }
    puts [format "ECO round %d: setup %.1f ps, hold %.1f ps, %d pins over a slew or load limit" \
        $round $setup_slack $hold_slack $violators]

    # Cell and place of every instance before the edit
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin $setup_margin {*}[setup_repair_options]
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options]
    set_dont_use $hold_cells
    # Delay cells of the hold repair can drive long wires to the SRAM pins
    # beyond the slew limit, so the drivers are repaired after them
    if {[limit_violators] > 0} {
        repair_design
    }
    vt_plan_after_repair 10_eco_round$round
    adopt_new_cells $before

    # Unchanged cells are locked, so that legalizing moves only new and
    # resized ones and leaves the rest of the routing in place
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net on a new, resized or moved cell are routed again
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] \
                && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO round $round: [dict size $touched] nets routed again"

    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations \
        -output_drc $build/reports/10_eco.drc.rpt -verbose 1
    puts "router violations after ECO round $round: [router_markers $build/reports/10_eco.drc.rpt]"

    # Saved ahead of extraction, which drops the router's patches
    save_stage 10_eco 1
    set edited 1

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/10_eco.spef
    read_parasitics $build/10_eco.spef
    report_corner_timing 10_eco_round$round
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_corner_timing 10_eco
report_stage_timing 10_eco
vt_plan_report 10_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators

# With nothing to repair the stage passes its input on
if {!$edited} {
    save_stage 10_eco 1
    if {[file exists $spef]} {
        file copy -force $spef $build/10_eco.spef
    }
}
