# =============================================================================
# vt_plan.tcl: threshold voltage by stage of the ACS loop
# =============================================================================

source flow/path_groups.tcl

# -----------------------------------------------------------------------------
# Names and masters
# -----------------------------------------------------------------------------

set vt_classes {state butterfly compare mask feed}

# odb keeps the escapes of bus indices in instance names
proc vt_plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc vt_flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        return $flavour
    }
    return ""
}

# Standard cells that the shares count, without taps, fill and decap
proc vt_counted {master} {
    if {[$master isBlock] || [vt_flavour $master] eq ""} {
        return 0
    }
    return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc vt_twin {master flavour} {
    if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> function]} {
        return NULL
    }
    return [[ord::get_db] findMaster ${function}_ASAP7_75t_$flavour]
}

proc vt_is_hold_buffer {master} {
    return [string match HB* [$master getName]]
}

proc vt_is_buffer {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc vt_is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock]}]
}

proc vt_signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return NULL
    }
    return $net
}

# Clock gates, and cells that drive a clock net or a clock pin
proc vt_is_clock_cell {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
                return 1
            }
        }
    }
    return 0
}

# Region of an instance by its group, or none
proc vt_region_of {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        return none
    }
    set region [$group getRegion]
    if {$region eq "NULL"} {
        return [$group getName]
    }
    return [$region getName]
}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Flip-flops whose plain names match any pattern
proc vt_registers {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set name [vt_plain_name $inst]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

# Combinational cells reached forward from the outputs of the seeds
proc vt_fanout {seeds} {
    set reached [dict create]
    set queue $seeds
    while {[llength $queue] > 0} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set net [vt_signal_net $iterm]
                if {$net eq "NULL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {![$load isInputSignal] || [dict exists $reached $cell] || ![vt_is_logic $cell]} {
                        continue
                    }
                    dict set reached $cell 1
                    lappend next $cell
                }
            }
        }
        set queue $next
    }
    return $reached
}

# Combinational cells reached backward from the given input pins
proc vt_fanin {iterms} {
    set reached [dict create]
    set queue $iterms
    while {[llength $queue] > 0} {
        set next {}
        foreach iterm $queue {
            set net [vt_signal_net $iterm]
            if {$net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                set cell [$driver getInst]
                if {![$driver isOutputSignal] || [dict exists $reached $cell] || ![vt_is_logic $cell]} {
                    continue
                }
                dict set reached $cell 1
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
        }
        set queue $next
    }
    return $reached
}

# Cells of the candidates whose every signal input comes from the sources,
# from another such cell or from a tie cell
proc vt_derived {sources candidates} {
    set derived [dict create]
    foreach inst $sources {
        dict set derived $inst 1
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $candidates {
            if {[dict exists $derived $inst]} {
                continue
            }
            set only 1
            foreach iterm [$inst getITerms] {
                if {!$only} {
                    break
                }
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [vt_signal_net $iterm]
                if {$net eq "NULL"} {
                    continue
                }
                if {[llength [$net getBTerms]] > 0} {
                    set only 0
                }
                foreach driver [$net getITerms] {
                    set cell [$driver getInst]
                    if {[$driver isOutputSignal] && ![dict exists $derived $cell]
                        && ![string match TIE* [[$cell getMaster] getName]]} {
                        set only 0
                        break
                    }
                }
            }
            if {$only} {
                dict set derived $inst 1
                set changed 1
            }
        }
    }
    foreach inst $sources {
        dict unset derived $inst
    }
    return $derived
}

# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------

# Synthesis keeps hierarchical names on registers only, so the stage of a
# combinational cell is read from the netlist's structure. The loop is the
# set of combinational cells in both the fan-out and the fan-in of the state
# registers, the fan-in taken from their D pins alone so that the scan path
# stays out. The classes of an array are:
#   state      state registers
#   butterfly  loop cells that read a net derived only from the select
#              registers, and buffers or inverters whose loop loads are all
#              butterfly cells
#   compare    every other loop cell (candidate sums, compares, select)
#   mask       cells outside the loop driven only by the select registers
#   feed       other cells in the fan-in of the state registers
proc vt_classify_array {array} {
    set state  [vt_registers [acs_patterns $array acs_state_registers]]
    set select [vt_registers [acs_patterns $array acs_select_registers]]
    if {[llength $state] == 0} {
        error "vt_plan: no state registers match [acs_patterns $array acs_state_registers]"
    }
    if {[llength $select] == 0} {
        error "vt_plan: no select registers match [acs_patterns $array acs_select_registers]"
    }

    # Loop cone
    set fanout [vt_fanout $state]
    set fanin  [vt_fanin [lmap inst $state { $inst findITerm D }]]
    set loop [dict create]
    dict for {inst -} $fanout {
        if {[dict exists $fanin $inst]} {
            dict set loop $inst 1
        }
    }

    # Nets derived only from the select registers
    set mask [vt_derived $select [dict keys [vt_fanout $select]]]

    # Loop cells that read them
    set butterfly [dict create]
    dict for {inst -} $loop {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [vt_signal_net $iterm]
            if {$net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                set cell [$driver getInst]
                if {[$driver isOutputSignal] && ([dict exists $mask $cell] || $cell in $select)} {
                    dict set butterfly $inst 1
                }
            }
        }
    }

    # Buffers and inverters whose loop loads are all butterfly cells, which
    # takes in the repeaters of the state register outputs
    set changed 1
    while {$changed} {
        set changed 0
        dict for {inst -} $loop {
            if {[dict exists $butterfly $inst] || ![vt_is_buffer [$inst getMaster]]} {
                continue
            }
            set loads 0
            set others 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set net [vt_signal_net $iterm]
                if {$net eq "NULL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {![$load isInputSignal] || ![dict exists $loop $cell]} {
                        continue
                    }
                    incr loads
                    if {![dict exists $butterfly $cell]} {
                        incr others
                    }
                }
            }
            if {$loads > 0 && $others == 0} {
                dict set butterfly $inst 1
                set changed 1
            }
        }
    }

    set classes [dict create state $state butterfly [dict keys $butterfly] \
        compare {} mask {} feed {}]
    dict for {inst -} $loop {
        if {![dict exists $butterfly $inst]} {
            dict lappend classes compare $inst
        }
    }
    dict for {inst -} $fanin {
        if {[dict exists $loop $inst]} {
            continue
        }
        if {[dict exists $mask $inst]} {
            dict lappend classes mask $inst
        } else {
            dict lappend classes feed $inst
        }
    }
    return $classes
}

# Classes of every array. Sets ::vt_class(inst) to {array class} and
# returns a dict of array, class and instances. A cell that feeds both
# arrays stays with the first.
proc vt_classify {} {
    global vt_class vt_classes
    array unset vt_class
    set result [dict create]
    foreach array [acs_setting acs_arrays] {
        set classes [vt_classify_array $array]
        foreach class $vt_classes {
            set kept {}
            foreach inst [dict get $classes $class] {
                if {![info exists vt_class($inst)]} {
                    set vt_class($inst) [list $array $class]
                    lappend kept $inst
                }
            }
            dict set result $array $class $kept
        }
        set line "vt_plan: $array"
        foreach class $vt_classes {
            append line " $class [llength [dict get $result $array $class]]"
        }
        puts $line
    }
    return $result
}

# -----------------------------------------------------------------------------
# Apply
# -----------------------------------------------------------------------------

# Worst setup slack at the outputs of a cell
proc vt_output_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc vt_swap {inst flavour} {
    set master [$inst getMaster]
    if {[vt_flavour $master] eq $flavour} {
        return 0
    }
    set twin [vt_twin $master $flavour]
    if {$twin eq "NULL"} {
        puts "vt_plan: no $flavour twin of [$master getName] at [vt_plain_name $inst]"
        return 0
    }
    $inst swapMaster $twin
    return 1
}

# State registers take SLVT and butterflies LVT. Compare cells take SLVT in
# order of their setup slack, whole picoseconds at a time, while the block
# stays within vt_slvt_target percent of SLVT, and LVT beyond it. The rest
# of the design goes to RVT, except clock cells and the other cells of the
# arrays (their regions, mask and feed cells, and the buffers that array
# cells drive), which keep their flavour with SLVT lowered to LVT. Hold
# buffers go to RVT wherever they stand.
proc vt_plan_apply {} {
    return [vt_plan_set 1]
}

# The same after a repair, except that compare cells keep SLVT where they
# have it and take LVT otherwise, so only the cells that the repair added
# or changed move. Not for use after the leakage recovery, which raises
# flavours on purpose.
proc vt_plan_restore {} {
    return [vt_plan_set 0]
}

proc vt_plan_set {rank} {
    global vt_class
    set arrays [acs_setting acs_arrays]
    vt_classify
    set swaps [dict create R 0 L 0 SL 0]
    set counted 0
    set compare {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![vt_counted $master]} {
            continue
        }
        incr counted
        # Spare cells keep the flavour that the spare stage gave them
        if {[is_spare $inst]} {
            continue
        }
        set class [expr {[info exists vt_class($inst)] ? [lindex $vt_class($inst) 1] : ""}]
        if {[vt_is_hold_buffer $master]} {
            set class hold
        }
        switch -- $class {
            hold      { set flavour R }
            state     { set flavour SL }
            butterfly { set flavour L }
            compare {
                if {!$rank && [vt_flavour $master] eq "SL"} {
                    continue
                }
                set flavour L
                lappend compare $inst
            }
            default {
                if {[vt_is_clock_cell $inst]} {
                    continue
                } elseif {[vt_in_array $inst $arrays]} {
                    if {[vt_flavour $master] ne "SL"} {
                        continue
                    }
                    set flavour L
                } else {
                    set flavour R
                }
            }
        }
        if {[vt_swap $inst $flavour]} {
            dict incr swaps $flavour
        }
    }

    if {$rank} {
        foreach inst [vt_rank_compare $compare $counted] {
            if {[vt_swap $inst SL]} {
                dict incr swaps SL
            }
        }
    }

    # A level that sets vt_lvt_slack gives LVT by slack outside the arrays
    if {[info exists ::vt_lvt_slack]} {
        foreach inst [vt_rank_outside $arrays $counted] {
            if {[vt_swap $inst L]} {
                dict incr swaps L
            }
        }
    }

    set total [expr {[dict get $swaps R] + [dict get $swaps L] + [dict get $swaps SL]}]
    puts [format "vt_plan: %d swaps (to RVT %d, LVT %d, SLVT %d) over %d cells" \
        $total [dict get $swaps R] [dict get $swaps L] [dict get $swaps SL] $counted]
    return $total
}

# Compare cells that take SLVT within the target share, worst slack first.
# Cells of one picosecond of slack are taken together or not at all, because
# the units of an array have the same paths.
proc vt_rank_compare {compare counted} {
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[vt_counted [$inst getMaster]] && [vt_flavour [$inst getMaster]] eq "SL"} {
            incr slvt
        }
    }
    set budget [expr {int(floor([acs_setting vt_slvt_target] * $counted / 100.0)) - $slvt}]
    if {$budget >= [llength $compare]} {
        return $compare
    }

    set ranked [lsort -real -index 1 [lmap inst $compare { list $inst [vt_output_slack $inst] }]]
    set chosen {}
    set step {}
    set level ""
    set reached none
    foreach pair [concat $ranked {{end ""}}] {
        lassign $pair inst slack
        set bin [expr {$inst eq "end" ? "end" : floor($slack)}]
        if {$bin ne $level} {
            if {[llength $chosen] + [llength $step] > $budget} {
                break
            }
            lappend chosen {*}$step
            if {$level ne ""} {
                set reached [expr {$level + 1}]
            }
            set step {}
            set level $bin
        }
        lappend step $inst
    }
    puts [format "vt_plan: SLVT budget %d cells, %d of %d compare cells take SLVT, slack below %s ps" \
        $budget [llength $chosen] [llength $compare] $reached]
    return $chosen
}

# RVT cells outside the arrays, the clock cells, hold buffers and spares
# whose setup slack is under vt_lvt_slack, worst first, as many as keep RVT
# at vt_rvt_target percent or more. They take LVT, and at every later restore
# the choice is made again from the slack with those cells back at RVT.
proc vt_rank_outside {arrays counted} {
    set rvt 0
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![vt_counted $master] || [vt_flavour $master] ne "R"} {
            continue
        }
        incr rvt
        if {[is_spare $inst] || [vt_is_hold_buffer $master] || [vt_is_clock_cell $inst]
            || [vt_in_array $inst $arrays]} {
            continue
        }
        set slack [vt_output_slack $inst]
        if {$slack < [acs_setting vt_lvt_slack]} {
            lappend candidates [list $inst $slack]
        }
    }
    set budget [expr {$rvt - int(ceil([acs_setting vt_rvt_target] * $counted / 100.0))}]
    set ranked [lsort -real -index 1 $candidates]
    set chosen [lmap pair [lrange $ranked 0 [expr {$budget - 1}]] { lindex $pair 0 }]
    puts [format "vt_plan: LVT budget %d cells outside the arrays, %d of %d under %.1f ps take LVT, worst %s" \
        $budget [llength $chosen] [llength $candidates] [acs_setting vt_lvt_slack] \
        [expr {[llength $ranked] ? [format %.1f [lindex $ranked 0 1]] : "none"}]]
    return $chosen
}

# Cell of an array: in its region, classified, or a buffer that a cell of
# either drives
proc vt_in_array {inst arrays} {
    global vt_class
    if {[info exists vt_class($inst)] || [vt_region_of $inst] in $arrays} {
        return 1
    }
    if {![vt_is_buffer [$inst getMaster]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [vt_signal_net $iterm]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set cell [$driver getInst]
            if {[$driver isOutputSignal] && ([info exists vt_class($cell)] || [vt_region_of $cell] in $arrays)} {
                return 1
            }
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------

proc vt_count_line {label counts} {
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    return [format "%-20s %8d %8d %8d %8d" $label \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] $total]
}

# Cells by region and flavour, and by class of each array, printed and
# written to the report
proc vt_plan_count {report} {
    global vt_classes
    set classes [vt_classify]
    set zero [dict create R 0 L 0 SL 0]
    set block [ord::get_db_block]

    set regions [lmap region [$block getRegions] { $region getName }]
    lappend regions none
    set by_region [dict create]
    foreach region $regions {
        dict set by_region $region $zero
    }
    set total $zero
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![vt_counted $master]} {
            continue
        }
        set flavour [vt_flavour $master]
        set region [expr {[is_spare $inst] ? "spare" : [vt_region_of $inst]}]
        if {![dict exists $by_region $region]} {
            dict set by_region $region $zero
            lappend regions $region
        }
        dict set by_region $region $flavour [expr {[dict get $by_region $region $flavour] + 1}]
        dict incr total $flavour
    }

    set lines {}
    lappend lines "Cells by region and flavour (standard cells without taps, fill and decap; spare cells as their own row)"
    lappend lines [format "%-20s %8s %8s %8s %8s" region RVT LVT SLVT total]
    foreach region $regions {
        lappend lines [vt_count_line $region [dict get $by_region $region]]
    }
    lappend lines [vt_count_line total $total]
    set cells [expr {[dict get $total R] + [dict get $total L] + [dict get $total SL]}]
    if {$cells > 0} {
        lappend lines [format "%-20s %7.1f%% %7.1f%% %7.1f%%" share \
            [expr {100.0 * [dict get $total R] / $cells}] \
            [expr {100.0 * [dict get $total L] / $cells}] \
            [expr {100.0 * [dict get $total SL] / $cells}]]
    }

    lappend lines ""
    lappend lines "Cells of the ACS arrays by plan class and flavour"
    lappend lines [format "%-20s %8s %8s %8s %8s" class RVT LVT SLVT total]
    dict for {array members} $classes {
        foreach class $vt_classes {
            set counts $zero
            foreach inst [dict get $members $class] {
                set flavour [vt_flavour [$inst getMaster]]
                if {$flavour ne ""} {
                    dict incr counts $flavour
                }
            }
            lappend lines [vt_count_line "$array $class" $counts]
        }
    }

    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    return $total
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# FAIL lines for every break of the plan, and their number. SLVT goes only
# on state and compare cells and LVT only on cells of the arrays, or
# anywhere where the level gives LVT by slack, clock cells excepted, hold
# buffers are RVT, and the shares keep their limits.
proc vt_plan_check {} {
    global vt_class
    set slvt_max [acs_setting vt_slvt_max]
    set rvt_min  [acs_setting vt_rvt_min]
    set arrays   [acs_setting acs_arrays]
    set classes  [vt_classify]
    set fails 0

    dict for {array members} $classes {
        foreach class {state butterfly compare} {
            if {[llength [dict get $members $class]] == 0} {
                puts "FAIL vt_plan: $array has no $class cells"
                incr fails
            }
        }
    }

    set total [dict create R 0 L 0 SL 0]
    set breaks [dict create slvt {} lvt {} hold {}]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![vt_counted $master]} {
            continue
        }
        set flavour [vt_flavour $master]
        dict incr total $flavour
        # Spare flavours follow the spare plan, which its own check judges
        if {$flavour eq "R" || [is_spare $inst]} {
            continue
        }
        if {[vt_is_hold_buffer $master]} {
            dict lappend breaks hold $inst
            continue
        }
        if {[vt_is_clock_cell $inst]} {
            continue
        }
        set class [expr {[info exists vt_class($inst)] ? [lindex $vt_class($inst) 1] : ""}]
        if {$flavour eq "SL" && $class ni {state compare}} {
            dict lappend breaks slvt $inst
        } elseif {$flavour eq "L" && ![info exists ::vt_lvt_slack] && ![vt_in_array $inst $arrays]} {
            dict lappend breaks lvt $inst
        }
    }

    set rules {
        slvt "SLVT outside the state registers and compare logic"
        lvt  "LVT outside the arrays and their buffers"
        hold "hold buffer not RVT"
    }
    foreach {rule text} $rules {
        set insts [dict get $breaks $rule]
        foreach inst [lrange $insts 0 9] {
            set where [expr {[info exists vt_class($inst)] ? $vt_class($inst) : [vt_region_of $inst]}]
            puts "FAIL vt_plan: $text: [vt_plain_name $inst] [[$inst getMaster] getName] ($where)"
        }
        if {[llength $insts] > 10} {
            puts "FAIL vt_plan: $text: [expr {[llength $insts] - 10}] more cells"
        }
        incr fails [llength $insts]
    }

    set cells [expr {[dict get $total R] + [dict get $total L] + [dict get $total SL]}]
    if {$cells == 0} {
        puts "FAIL vt_plan: no standard cells counted"
        return [incr fails]
    }
    set slvt [expr {100.0 * [dict get $total SL] / $cells}]
    set rvt  [expr {100.0 * [dict get $total R] / $cells}]
    if {$slvt > $slvt_max} {
        puts [format "FAIL vt_plan: SLVT %.2f%% above %.1f%%" $slvt $slvt_max]
        incr fails
    }
    if {$rvt < $rvt_min} {
        puts [format "FAIL vt_plan: RVT %.2f%% below %.1f%%" $rvt $rvt_min]
        incr fails
    }
    puts [format "vt_plan: check %s, SLVT %.2f%% (at most %.1f%%), RVT %.2f%% (at least %.1f%%), %d failures" \
        [expr {$fails ? "FAIL" : "PASS"}] $slvt $slvt_max $rvt $rvt_min $fails]
    return $fails
}
