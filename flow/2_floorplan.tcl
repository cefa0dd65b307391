# =============================================================================
# 2_floorplan.tcl: outline, macros, pins, regions and power grid
# =============================================================================

source flow/common.tcl

read_views
read_verilog $netlist
link_design $design
set_stage_timing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The scan-inserted area takes each flop at the area of the scan twin that
# 3_scan swaps in
set cell_area  0.0
set scan_area  0.0
set sram_area  0.0
set cell_count 0
set flop_count 0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    set twin NULL
    if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
        set twin [$db findMaster "SDFHx${drive}_${suffix}"]
    }
    if {$twin ne "NULL"} {
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        incr flop_count
    }
    set scan_area [expr {$scan_area + $area}]
}

if {[info exists die_width]} {
    # The outline is frozen; the netlist's own fill is printed for the record
    set core_width  [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    puts [format "outline: cells %.0f um2, SRAMs %.0f um2, core %.3f x %.3f um, %.1f%% full" \
        $cell_area $sram_area $core_width $core_height \
        [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
} else {
    # Trial outline: the core height solves (aspect H - 2 m)(H - 2 m) = A for
    # a die height H and core margin m, and is then rounded to whole rows.
    # The die width follows from the aspect ratio, rounded to whole sites.
    foreach lib [$db getLibs] {
        set found [$lib findSite $site]
        if {$found ne "NULL"} {
            set site_width [$found getWidth]
            set row_height [$found getHeight]
        }
    }
    set margins     [expr {2 * $core_margin}]
    set core_target [expr {($scan_area + $sram_area) / $utilization}]
    set linear      [expr {$margins * ($aspect - 1)}]
    set height      [expr {(sqrt($linear ** 2 + 4 * $aspect * $core_target) - $linear) / (2 * $aspect)}]
    set rows        [expr {round($height * $dbu / $row_height)}]
    set core_height [expr {double($rows * $row_height) / $dbu}]
    set sites       [expr {round(($aspect * ($core_height + $margins) - $margins) * $dbu / $site_width)}]
    set core_width  [expr {double($sites * $site_width) / $dbu}]
    set die_ratio   [expr {($core_width + $margins) / ($core_height + $margins)}]

    puts [format "outline: trial, %d cells of %.1f um2, %.1f um2 with %d flops at their scan twin's area" \
        $cell_count $cell_area $scan_area $flop_count]
    puts [format "outline: SRAMs %.1f um2, core at %.0f%% %.0f um2, die height %.2f um from (%.2f H - %.2f)(H - %.2f)" \
        $sram_area [expr {100 * $utilization}] $core_target [expr {$height + $margins}] \
        $aspect $margins $margins]
    puts [format "outline: core %d rows by %d sites, %.3f x %.3f um, die %.3f x %.3f um, aspect %.4f, %.2f%% full" \
        $rows $sites $core_width $core_height [expr {$core_width + $margins}] \
        [expr {$core_height + $margins}] $die_ratio \
        [expr {100 * ($scan_area + $sram_area) / ($core_width * $core_height)}]]
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# SRAM group
# -----------------------------------------------------------------------------

proc snap {value grid} {
    return [expr {$grid * round($value / $grid)}]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != 4} {
    error "expected four $sram_master instances, found [llength $srams]"
}

set sram_width  [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set group_width [expr {2 * $sram_width + $sram_channel}]
set west_x      [snap [expr {($core_x0 + $core_x1 - $group_width) / 2}] $sram_grid]
set east_x      [snap [expr {$west_x + $sram_width + $sram_channel}] $sram_grid]
set sram_x1     [expr {$east_x + $sram_width}]
set sram_y1     [expr {$core_y0 + 2 * $sram_height + $sram_gap}]

# The west column is mirrored so that both columns face their pins into the channel
set sram_places [dict create \
    u_bank0_low  [list $west_x $core_y0 MY] \
    u_bank0_high [list $west_x [expr {$core_y0 + $sram_height + $sram_gap}] MY] \
    u_bank1_low  [list $east_x $core_y0 R0] \
    u_bank1_high [list $east_x [expr {$core_y0 + $sram_height + $sram_gap}] R0]]

foreach inst $srams {
    set name [$inst getName]
    set found 0
    dict for {key place} $sram_places {
        if {[string match "*${key}*" $name]} {
            lassign $place x y orient
            place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
            set found 1
        }
    }
    if {!$found} {
        error "SRAM $name matches no bank name"
    }
}

# -----------------------------------------------------------------------------
# Rows, taps and keep-outs
# -----------------------------------------------------------------------------

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set centre_x   [expr {($core_x0 + $core_x1) / 2}]
set north_half 40.0
set scan_gap   5.0

# A level whose strips hold only one end of their edge keeps the stream pins
# beside them
set west_span *
set east_span *
if {[info exists input_height]} {
    set west_span [expr {$core_y1 - $input_height}]-[expr {$core_y1}]
}
if {[info exists output_height]} {
    set east_span [expr {$core_y0}]-[expr {$core_y0 + $output_height}]
}
set_io_pin_constraint -pin_names [port_names $pins_west] -region left:$west_span
set_io_pin_constraint -pin_names [port_names $pins_east] -region right:$east_span

# The AXI4-Lite registers and their pins take the north centre, or the span of
# the north edge that the level gives them (regs_span, x0 and x1 in um)
set regs_x0 [expr {$centre_x - $north_half}]
set regs_x1 [expr {$centre_x + $north_half}]
if {[info exists regs_span]} {
    lassign $regs_span regs_x0 regs_x1
}
set_io_pin_constraint -pin_names [port_names $pins_north] -region top:$regs_x0-$regs_x1

# Scan pins stay clear of the SRAM group, inputs west of it and outputs east
set_io_pin_constraint -pin_names [port_names {scan_en scan_in*}] \
    -region bottom:[expr {$core_x0}]-[expr {$west_x - $scan_gap}]
set_io_pin_constraint -pin_names [port_names {scan_out*}] \
    -region bottom:[expr {$sram_x1 + $scan_gap}]-[expr {$core_x1}]

# A level that takes another's place in the chip keeps that level's pin
# places, which its settings give as place_pin commands
if {[info exists pin_placement]} {
    source $pin_placement
} else {
    place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 0.5
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# Flat synthesis keeps hierarchical names on registers only, so each region
# takes its registers by name and the logic cone that feeds them
proc take_cone {name patterns} {
    global owner
    set seeds {}
    foreach inst [find_insts $patterns] {
        if {[[$inst getMaster] isSequential] && ![info exists owner($inst)]} {
            set owner($inst) $name
            lappend seeds $inst
        }
    }
    set members $seeds
    set queue $seeds
    while {[llength $queue] > 0} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set source [$driver getInst]
                    set master [$source getMaster]
                    if {[info exists owner($source)] || [$master isSequential] || [$master isBlock]} {
                        continue
                    }
                    set owner($source) $name
                    lappend members $source
                    lappend next $source
                }
            }
        }
        set queue $next
    }
    return $members
}

proc cells_area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc make_region {name insts x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    if {[llength $insts] == 0} {
        error "region $name: no instances match"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    set fill [expr {[cells_area $insts] / (($x1 - $x0) * ($y1 - $y0))}]
    puts [format "region %-9s %6d cells, %6.1f x %5.1f um at (%6.1f, %6.1f), %3.0f%% full" \
        $name [llength $insts] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 [expr {100 * $fill}]]
}

# Arrays first, so that logic shared with a neighbour stays with the ACS loop.
# A level may give its own order for the rest.
set take_order {forward backward combine output regs input}
if {[info exists region_order]} {
    set take_order $region_order
}
# A level may add the registers that feed a region, with their cones
foreach name $take_order {
    set patterns [set region_$name]
    if {[info exists region_${name}_inputs]} {
        lappend patterns {*}[set region_${name}_inputs]
    }
    set ${name}_insts [take_cone $name $patterns]
}

# A level may close the gaps between regions to widen its arrays
set gap 2.16
if {[info exists region_gap]} {
    set gap $region_gap
}
set core_mid_y [expr {($core_y0 + $core_y1) / 2}]

# Input strip on the west edge, full height, or at its north end only when the
# level gives it a height
set input_north  [info exists input_height]
set output_south [info exists output_height]
if {$input_north} {
    set input_x1 [expr {$core_x0 + max($strip_width, \
        [cells_area $input_insts] / $region_density / $input_height)}]
    make_region input $input_insts $core_x0 [expr {$core_y1 - $input_height}] $input_x1 $core_y1
    set forward_x0 $core_x0
} else {
    set input_x1 [expr {$core_x0 + max($strip_width, \
        [cells_area $input_insts] / $region_density / $core_height)}]
    make_region input $input_insts $core_x0 $core_y0 $input_x1 $core_y1
    set forward_x0 [expr {$input_x1 + $gap}]
}

# Output strip on the east edge, centred on the ports, or at its south end
# only when the level gives it a height
if {$output_south} {
    set output_x0 [expr {$core_x1 - max($strip_width / 2, \
        [cells_area $output_insts] / $region_density / $output_height)}]
    make_region output $output_insts $output_x0 $core_y0 $core_x1 [expr {$core_y0 + $output_height}]
    set backward_x1 $core_x1
} else {
    set output_height [expr {$core_height / 2}]
    set output_x0 [expr {$core_x1 - max($strip_width / 2, \
        [cells_area $output_insts] / $region_density / $output_height)}]
    make_region output $output_insts $output_x0 [expr {$core_mid_y - $output_height / 2}] \
        $core_x1 [expr {$core_mid_y + $output_height / 2}]
    set backward_x1 [expr {$output_x0 - $gap}]
}

# AXI4-Lite registers along the north edge under their pins
set regs_height [expr {max(6.0, [cells_area $regs_insts] / $region_density / ($regs_x1 - $regs_x0))}]
if {$input_north && $regs_x0 < $input_x1} {
    error [format "regs span starts at %.1f um, inside the input strip, which ends at %.1f um" $regs_x0 $input_x1]
}
make_region regs $regs_insts $regs_x0 [expr {$core_y1 - $regs_height}] $regs_x1 $core_y1

# ACS arrays take the sides beside the SRAM group, as square as the width allows
proc array_box {insts x0 x1 y_mid y_min y_max} {
    global region_density array_side_min
    set density $region_density
    if {[info exists ::array_density]} {
        set density $::array_density
    }
    set area   [expr {[cells_area $insts] / $density}]
    set width  [expr {min($x1 - $x0, max($array_side_min, sqrt($area)))}]
    set height [expr {min($y_max - $y_min, max($array_side_min, $area / $width))}]
    set y0     [expr {max($y_min, min($y_max - $height, $y_mid - $height / 2))}]
    if {$width < $array_side_min} {
        puts [format "warning: ACS region only %.1f um wide" $width]
    }
    if {$area / $width > $y_max - $y_min} {
        puts [format "warning: ACS region needs %.1f um of height, the core has %.1f um" \
            [expr {$area / $width}] [expr {$y_max - $y_min}]]
    }
    return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}

# Beside strips that hold one end of their edge, the forward array stands on
# the south edge beside the bank it writes and the backward array on the north
# edge, where its whole side faces the combine
set forward_mid  $core_mid_y
set backward_mid $core_mid_y
set forward_top  $core_y1
set backward_bottom $core_y0
if {$input_north} {
    set forward_mid $core_y0
    set forward_top [expr {$core_y1 - $input_height - $gap}]
}
if {$output_south} {
    set backward_mid $core_y1
    set backward_bottom [expr {$core_y0 + $output_height + $gap}]
}

set forward_box [array_box $forward_insts $forward_x0 \
    [expr {$west_x - $sram_halo - $gap}] $forward_mid $core_y0 $forward_top]
make_region forward $forward_insts {*}$forward_box

set backward_box [array_box $backward_insts [expr {$sram_x1 + $sram_halo + $gap}] \
    $backward_x1 $backward_mid $backward_bottom $core_y1]
lassign $backward_box bx0 by0 bx1 by1
make_region backward $backward_insts [expr {$bx0 + $backward_x1 - $bx1}] $by0 $backward_x1 $by1

# Combine over the SRAM group, below the registers where they stand above it
set combine_y0 [expr {$sram_y1 + $sram_halo}]
set combine_y1 $core_y1
if {$regs_x1 > $west_x && $regs_x0 < $sram_x1} {
    set combine_y1 [expr {$core_y1 - $regs_height - $gap}]
}
make_region combine $combine_insts $west_x $combine_y0 $sram_x1 $combine_y1

# Where the level names them, the read registers alone take the north end of
# the SRAM channel, beside the combine that they feed, and their rebase logic
# stays free to sit between the macro pins and them
if {[info exists region_read]} {
    set read_insts {}
    foreach inst [find_insts $region_read] {
        if {[[$inst getMaster] isSequential] && ![info exists owner($inst)]} {
            set owner($inst) read
            lappend read_insts $inst
        }
    }
    make_region read $read_insts [expr {$west_x + $sram_width + $sram_halo}] \
        [expr {$sram_y1 - $read_height}] [expr {$east_x - $sram_halo}] $sram_y1
}

# The candidate sums leave the backward array westward across the edge that
# it shares with the combine, on the horizontal layers alone. Where the level
# asks for it, a band along that edge is held to a lower cell density so that
# those layers keep their tracks.
if {[info exists interface_band]} {
    lassign $interface_band band_width band_density
    set band_x0 [expr {$bx0 + $backward_x1 - $bx1}]
    set band_y0 [expr {max($by0, $combine_y0)}]
    set band_y1 [expr {min($by1, $combine_y1)}]
    set band [odb::dbBlockage_create $block [expr {round($band_x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
        [expr {round(($band_x0 + $band_width) * $dbu)}] [expr {round($band_y1 * $dbu)}]]
    $band setMaxDensity $band_density
    puts [format "region band      %.1f x %.1f um at (%.1f, %.1f), cells at most %.0f%%" \
        $band_width [expr {$band_y1 - $band_y0}] $band_x0 $band_y0 $band_density]
}

# Where the level asks for it, a band along the pin edge of each SRAM column
# in the channel is held to a lower cell density, so that the wires into the
# macro pins keep their tracks
if {[info exists channel_band]} {
    lassign $channel_band band_width band_density
    foreach band_x0 [list [expr {$west_x + $sram_width + $sram_halo}] \
                         [expr {$east_x - $sram_halo - $band_width}]] {
        set band [odb::dbBlockage_create $block [expr {round($band_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
            [expr {round(($band_x0 + $band_width) * $dbu)}] [expr {round($sram_y1 * $dbu)}]]
        $band setMaxDensity $band_density
        puts [format "channel band     %.1f x %.1f um at (%.1f, %.1f), cells at most %.0f%%" \
            $band_width [expr {$sram_y1 - $core_y0}] $band_x0 $core_y0 $band_density]
    }
}

set free [expr {[llength [$block getInsts]] - [array size owner]}]
puts "cells in no region: $free"

set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

# -----------------------------------------------------------------------------
# Power grid and reserved M7 tracks
# -----------------------------------------------------------------------------

set m7        [[$block getTech] findLayer $reserved_layer]
set m7_grid   [$block findTrackGrid $m7]
set m7_x      [lindex [$m7_grid getGridX] 0]
set m7_pitch  [expr {[lindex [$m7_grid getGridX] 1] - $m7_x}]
set m7_half   [expr {[$m7 getWidth] / 2}]
set m7_space  [$m7 getSpacing]

source flow/pdn.tcl

# Every third M7 track belongs to the lane buses over the slice array. The
# blockages are drawn after the grid because pdngen drops every via that comes
# near one; the strap phase keeps the grid clear, which is checked here.
set die_top   [expr {round($die_y1 * $dbu)}]
set die_right [expr {round($die_x1 * $dbu)}]
set step      [expr {$reserved_every * $m7_pitch}]
set reserved  0
for {set x $m7_x} {$x + $m7_half <= $die_right} {incr x $step} {
    odb::dbObstruction_create $block $m7 [expr {$x - $m7_half}] 0 [expr {$x + $m7_half}] $die_top
    incr reserved
}

set stacks 0
set clashes 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
                if {[$sbox getTechLayer] eq $m7} {
                    incr stacks
                    set x0 [expr {[$sbox xMin] - $m7_space - $m7_half - $m7_x}]
                    set x1 [expr {[$sbox xMax] + $m7_space + $m7_half - $m7_x}]
                    if {(floor(double($x0) / $step) + 1) * $step < $x1} {
                        incr clashes
                    }
                }
                continue
            }
            lassign [$sbox getViaXY] via_x via_y
            foreach box [[$sbox getBlockVia] getBoxes] {
                if {[$box getTechLayer] ne $m7} {
                    continue
                }
                incr stacks
                set x0 [expr {$via_x + [$box xMin] - $m7_space - $m7_half - $m7_x}]
                set x1 [expr {$via_x + [$box xMax] + $m7_space + $m7_half - $m7_x}]
                if {(floor(double($x0) / $step) + 1) * $step < $x1} {
                    incr clashes
                }
            }
        }
    }
}
puts "reserved $reserved M7 tracks, $stacks grid shapes on M7, $clashes on or beside a reserved track"
if {$clashes > 0} {
    error "the power grid uses reserved M7 tracks"
}

file mkdir $build/reports
report_design_area
save_stage 2_floorplan 1
