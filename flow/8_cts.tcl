# =============================================================================
# 8_cts.tcl: clock trees, SRAM clocks and repair at two corners
# =============================================================================

source flow/common.tcl
open_stage_corners 6_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers. Their clock pins are taken off the net here and hung on
# the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_layer
set_max_transition -clock_path $clock_max_slew [all_clocks]
estimate_parasitics -placement

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -balance_levels {*}$cts_args

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

proc is_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Each leaf of the ungated tree that clocks registers, as the list of nets
# from the root down to it
proc register_leaves {path inverted} {
    set net [lindex $path end]
    set leaves {}
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_repeater $inst]} {
            set cell [lindex [get_lib_cells [$master getName]] 0]
            set next [expr {[$cell is_inverter] ? !$inverted : $inverted}]
            lappend leaves {*}[register_leaves [concat $path [repeater_output $inst]] $next]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set drives_registers 1
        }
    }
    if {$drives_registers && !$inverted && [net_driver $net] ne "NULL"} {
        lappend leaves $path
    }
    return $leaves
}

# Each SRAM gets a buffer of its own, fed from the net $sram_clock_tap levels
# above the nearest register leaf, so that it is clocked a little before the
# registers that write it and its inputs need fewer hold buffers
set count 0
foreach item $sram_clocks {
    lassign $item iterm root
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    set best_distance 0
    foreach path [register_leaves [list [$block findNet $root]] 0] {
        lassign [[net_driver [lindex $path end]] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $path
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf of $root for [$inst getName]"
    }
    set tap [lindex $best [expr {max(0, [llength $best] - $sram_clock_tap)}]]
    $iterm connect $tap
    insert_buffer -buffer_cell $sram_buffer \
        -load_pins [get_pins [$inst getName]/$sram_clock_pin] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name sram_clkbuf_$count -net_name sram_clknet_$count
    puts [format "SRAM %-28s fed from %s" [$inst getName] [$tap getName]]
    incr count
}

# -----------------------------------------------------------------------------
# Balance aclk against clk
# -----------------------------------------------------------------------------

set_built_clocks
set_max_transition -clock_path $clock_max_slew [all_clocks]
estimate_parasitics -placement

# The aclk tree is far shallower than the clk tree, and both clocks share
# rising edges, so delay buffers go in at the aclk port until the mean
# arrivals at the registers agree within half a buffer. The gap is averaged
# over both corners because the buffers and the trunk wires scale apart.
proc arrival_gap {targets} {
    set gap 0.0
    dict for {corner target} $targets {
        set gap [expr {$gap + $target - [mean_clock_arrival aclk $corner]}]
    }
    return [expr {$gap / [dict size $targets]}]
}

set aclk_port [$block findBTerm aclk]
lassign [$aclk_port getFirstPinLocation] found port_x port_y
set targets [dict create]
foreach corner $corners {
    dict set targets $corner [mean_clock_arrival clk $corner]
}
set before [arrival_gap $targets]
set previous {}
set step 0.0
for {set added 0} {$added < $balance_limit} {incr added} {
    set gap [arrival_gap $targets]
    if {$previous ne ""} {
        set step [expr {$previous - $gap}]
    }
    if {$gap <= 0 || $gap < $step / 2} {
        break
    }
    insert_buffer -buffer_cell $delay_buffer -net [get_nets aclk] \
        -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu - 2.0}]] \
        -buffer_name aclk_delay_$added -net_name aclk_delayed_$added
    estimate_parasitics -placement
    set previous $gap
}
puts [format "aclk balanced with %d buffers: clk leads by %.1f ps before, %.1f ps after" \
    $added $before [arrival_gap $targets]]

# Port budgets follow the balanced tree
set_built_clocks
set_max_transition -clock_path $clock_max_slew [all_clocks]
estimate_parasitics -placement
report_corner_timing 8_cts_tree

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# scan_en is held at 0 in this mode, which hides its buffer tree from the
# electrical repair, so the case analysis is lifted for that repair alone
unset_case_analysis [get_ports scan_en]
repair_design
set_built_clocks
set_max_transition -clock_path $clock_max_slew [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin

# Delay cells are barred for synthesis and placement, but they take far less
# area than buffer chains on the SRAM inputs
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

proc enable_tree {net} {
    set pins 0
    set buffers 0
    set loads 0
    set widest 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lassign [enable_tree [repeater_output $inst]] more extra wide
            incr pins $more
            incr buffers [expr {$extra + 1}]
            set widest [expr {max($widest, $wide)}]
        } else {
            incr pins
        }
    }
    return [list $pins $buffers [expr {max($widest, $loads)}]]
}

lassign [enable_tree [[$block findBTerm scan_en] getNet]] enable_pins enable_buffers widest
puts "scan_en tree: $enable_pins pins behind $enable_buffers buffers, largest fanout $widest"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_timing 8_cts
report_stage_timing 8_cts
foreach corner $corners {
    report_clock_latency -scenes $corner
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 8_cts 1
