# =============================================================================
# 13_leakage.tcl: threshold swaps on the signed-off database
# =============================================================================

source flow/common.tcl

# Kept here rather than in config.tcl, whose checksum every earlier stage reads
set swap_setup_margin 20.0
set swap_hold_margin  10.0
set swap_steps        {300 200 140 100 70 50 35 25 18 12 8 4 0}

open_stage_corners 11_final
set_built_clocks

foreach corner $corners {
    read_spef -corner $corner $build/10_eco.spef
}
report_corner_timing 13_leakage_before

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------

# Cells that drive a clock net, clock gates included, are left alone
set higher {SL L L R}
set skipped [concat $fill_cells $tap_master]
set candidates {}
set clock_cells 0
set spare_cells 0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || $name in $skipped} {
        continue
    }
    # Spare cells keep their flavour: a metal-only ECO cannot change it, and
    # a spare has no timed pin, so its slack would pass every step
    if {[is_spare $inst]} {
        incr spare_cells
        continue
    }

    # Hold cells keep the flavour that hold repair chose for its delay
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
        continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$clocked} {
        incr clock_cells
        continue
    }
    lappend candidates $inst
}
puts "ECO candidates: [llength $candidates], clock cells kept: $clock_cells, spare cells kept: $spare_cells, hold cells kept: $hold_cells"

proc twin_of {inst} {
    global db higher
    if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> function flavour]} {
        return NULL
    }
    if {![dict exists $higher $flavour]} {
        return NULL
    }
    return [$db findMaster ${function}_ASAP7_75t_[dict get $higher $flavour]]
}

proc setup_slack_of {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Instances of this round on the worst path to each endpoint below the floor.
# The limit sits just under the floor, which the start may already touch.
proc failing_insts {delay floor swapped} {
    set found [dict create]
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$floor - 0.05}]]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst ne "NULL" && [dict exists $swapped $inst]} {
                dict set found $inst 1
            }
        }
    }
    return [list [llength $ends] [dict keys $found]]
}

# -----------------------------------------------------------------------------
# Swap rounds
# -----------------------------------------------------------------------------

lassign [worst_slacks] setup_start hold_start
set setup_floor [expr {min($swap_setup_margin, $setup_start)}]
set hold_floor  [expr {min($swap_hold_margin, $hold_start)}]
puts [format "ECO floors: setup %.1f ps, hold %.1f ps" $setup_floor $hold_floor]

set original [dict create]
foreach inst $candidates {
    dict set original $inst [$inst getMaster]
}
set frozen [dict create]

# All SLVT cells get the slack first, since one of them leaks about ten times
# what an LVT cell does
foreach flavour {SL L} {
    foreach step $swap_steps {
        set swapped [dict create]
        foreach inst $candidates {
            if {[dict exists $frozen $inst]} {
                continue
            }
            if {![string match *_ASAP7_75t_$flavour [[$inst getMaster] getName]]} {
                continue
            }
            set twin [twin_of $inst]
            if {$twin eq "NULL"} {
                continue
            }
            if {[setup_slack_of $inst] - $setup_floor >= $step} {
                dict set swapped $inst [$inst getMaster]
            }
        }
        dict for {inst master} $swapped {
            $inst swapMaster [twin_of $inst]
        }

        # Undo the swaps of this round on every path that fell below its floor
        set undone 0
        for {set pass 1} {$pass <= 20} {incr pass} {
            lassign [failing_insts max $setup_floor $swapped] setup_ends setup_insts
            lassign [failing_insts min $hold_floor $swapped] hold_ends hold_insts
            if {$setup_ends + $hold_ends == 0} {
                break
            }
            set culprits [lsort -unique [concat $setup_insts $hold_insts]]
            if {[llength $culprits] == 0} {
                set culprits [dict keys $swapped]
            }
            foreach inst $culprits {
                $inst swapMaster [dict get $swapped $inst]
                dict unset swapped $inst
                dict set frozen $inst 1
                incr undone
            }
        }
        lassign [worst_slacks] setup_slack hold_slack
        puts [format "ECO %-2s step %3d ps: %5d swapped, %4d undone, setup %.1f ps, hold %.1f ps" \
            $flavour $step [dict size $swapped] $undone $setup_slack $hold_slack]
    }
}
if {$setup_slack < $setup_floor - 0.05 || $hold_slack < $hold_floor - 0.05} {
    error "swaps left setup at $setup_slack ps and hold at $hold_slack ps"
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set moves [dict create]
dict for {inst master} $original {
    set before [regsub {^.*_ASAP7_75t_} [$master getName] ""]
    set after  [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] ""]
    if {$before ne $after} {
        dict incr moves "$before to $after"
    }
}
dict for {move count} $moves {
    puts [format "ECO swapped %-8s %6d" $move $count]
}

# Cells by region, flavour and plan class after the swaps, where a level has
# a threshold-voltage plan. The plan's flavours no longer hold, since the
# swaps take cells off them by slack, so the plan is counted, not checked.
if {[info exists vt_plan] && $vt_plan} {
    source flow/vt_plan.tcl
    vt_plan_count $build/reports/13_leakage.vt.rpt
}

report_corner_timing 13_leakage
report_stage_timing 13_leakage
report_check_types -max_slew -max_capacitance -max_fanout -violators

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

save_stage 13_leakage 1
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/13_leakage.v
