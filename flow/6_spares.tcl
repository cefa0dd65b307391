# =============================================================================
# 6_spares.tcl: spare cell groups in the free sites of every logic region
# =============================================================================

# A level runs this stage where its make settings name it (PLACED_STAGE), after
# the chains are stitched and the cells are legal, so that the stitcher never
# sees a spare flip-flop and every group goes to sites that are free. The
# specification's section on spare cells derives the mix, pitch and flavours.

source flow/common.tcl
open_stage 6_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

# The functions of the register file, counters, control and stream buffers.
# The kit has no multiplexer, and synthesis builds next-state logic from AO
# and OA gates, so those stand in the mix. One scan flip-flop of the design's
# kind. The names give each cell's function to a later ECO.
set spare_mix {
    inv_a  INVx1
    inv_b  INVx1
    nand2  NAND2x1
    nor2   NOR2x1
    and2   AND2x2
    or2    OR2x2
    ao21   AO21x1
    oa21   OA21x2
    aoi22  AOI22x1
    oai22  OAI22x1
    xor2   XOR2x2
    buf    BUFx2
    sdff   SDFHx1
}
set spare_tie TIELOx1

# Zones: a region's box, or a named box, with the pitch of its groups and the
# flavour of its cells. The arrays take LVT, so that a spare on an array path
# is as fast as the array's cells; a metal-only ECO cannot change a flavour.
set zone_plan {
    regs         20 R
    input        20 R
    output       20 R
    sram_channel 20 R
    forward      40 L
    backward     40 L
    combine      40 R
    free         20 R
}

# A group's cells go to the free sites nearest its point, within this radius
set search_radius 12.0

# -----------------------------------------------------------------------------
# Boxes
# -----------------------------------------------------------------------------

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# Region boxes by name, and the group of each region
set region_box   [dict create]
set region_group [dict create]
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    dict set region_box [$region getName] \
        [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
        dict set region_group [$region getName] $group
    }
}

# SRAMs with their halo, and the channel between the two columns: from the
# east edge of the west column to the west edge of the east one, over the
# height of the columns
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        lappend srams [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set west_edge -1e9
set east_edge 1e9
set sram_bottom 1e9
set sram_top -1e9
set middle [expr {([lindex $core_box 0] + [lindex $core_box 2]) / 2.0}]
foreach box $srams {
    lassign $box x0 y0 x1 y1
    set sram_bottom [expr {min($sram_bottom, $y0)}]
    set sram_top    [expr {max($sram_top, $y1)}]
    if {($x0 + $x1) / 2.0 < $middle} {
        set west_edge [expr {max($west_edge, $x1)}]
    } else {
        set east_edge [expr {min($east_edge, $x0)}]
    }
}
if {[llength $srams] == 0 || $west_edge < 0 || $east_edge > 1e8} {
    error "spares: no SRAM columns found"
}
set channel_box [list [expr {$west_edge + $sram_halo}] $sram_bottom \
                      [expr {$east_edge - $sram_halo}] $sram_top]
dict set region_box sram_channel $channel_box
puts [format "spares: SRAM channel %.2f %.2f %.2f %.2f" {*}$channel_box]

proc inside {x y box {margin 0.0}} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}]
}

# -----------------------------------------------------------------------------
# Group points
# -----------------------------------------------------------------------------

# A box takes round(side / pitch) points along each side, at least one, at
# the centres of equal parts
proc box_points {box pitch} {
    lassign $box x0 y0 x1 y1
    set nx [expr {max(1, int(round(($x1 - $x0) / $pitch)))}]
    set ny [expr {max(1, int(round(($y1 - $y0) / $pitch)))}]
    set points {}
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            lappend points [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $nx}] \
                                 [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $ny}]]
        }
    }
    return $points
}

# The free area, outside every region, the channel and the SRAMs, takes the
# points of a grid over the core that stand at least half a pitch from those
# boxes
proc free_points {pitch} {
    global core_box region_box srams sram_halo
    set points {}
    foreach point [box_points $core_box $pitch] {
        lassign $point x y
        set taken 0
        dict for {name box} $region_box {
            if {[inside $x $y $box [expr {$pitch / 2.0}]]} {
                set taken 1
            }
        }
        foreach box $srams {
            if {[inside $x $y $box $sram_halo]} {
                set taken 1
            }
        }
        if {!$taken} {
            lappend points $point
        }
    }
    return $points
}

set groups {}
foreach {zone pitch flavour} $zone_plan {
    if {$zone eq "free"} {
        set points [free_points $pitch]
    } else {
        if {![dict exists $region_box $zone]} {
            error "spares: no region $zone"
        }
        set points [box_points [dict get $region_box $zone] $pitch]
    }
    foreach point $points {
        lappend groups [list $zone $flavour {*}$point]
    }
    puts [format "spares: zone %-12s pitch %4.1f um, flavour %s, %d groups" $zone $pitch $flavour [llength $points]]
}

# The free area is no box, and its grid leaves registers beside the SRAM
# columns and the arrays far from every point. A register of the free area
# farther than free_reach from every point takes a point of its own, the
# farthest first, until none is left.
set free_reach 13.0
set free_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst getGroup] ne "NULL"} {
        continue
    }
    if {[string match ICG* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![inside $x $y $channel_box]} {
        lappend free_registers [list $x $y]
    }
}
set added 0
while 1 {
    set farthest ""
    set farthest_distance $free_reach
    foreach register $free_registers {
        lassign $register x y
        set nearest 1e9
        foreach group $groups {
            lassign $group zone flavour px py
            set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
        }
        if {$nearest > $farthest_distance} {
            set farthest $register
            set farthest_distance $nearest
        }
    }
    if {$farthest eq ""} {
        break
    }
    lappend groups [list free R {*}$farthest]
    incr added
    if {$added > 20} {
        error "spares: the free area needs more than 20 added groups"
    }
}
puts [format "spares: zone %-12s %d groups added for %d registers beyond %.1f um" free $added \
    [llength $free_registers] $free_reach]

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

# Each row keeps the sorted spans that cells, SRAM halos and placement
# blockages take, in database units
# Rows cut by the SRAMs stand side by side at one height; each height keeps
# one entry over all of its rows, and the spaces between them count as taken
set levels [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
}
set rows {}
set taken {}
foreach y [lsort -integer [dict keys $levels]] {
    set segments [lsort -integer -index 0 [dict get $levels $y]]
    lassign [lindex $segments 0] x0 x1 y1 pitch orient
    set x_end [lindex [lsort -integer -index 1 $segments] end 1]
    set gaps {}
    set from $x0
    foreach segment $segments {
        lassign $segment s0 s1
        if {$s0 > $from} {
            lappend gaps [list $from $s0]
        }
        set from [expr {max($from, $s1)}]
    }
    lappend rows [list $y $x0 $y $x_end $y1 $pitch $orient]
    lappend taken $gaps
}
set row_count [llength $rows]
set row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 2]}]
set row_bottom [lindex $rows 0 2]
for {set index 0} {$index < $row_count} {incr index} {
    if {[lindex $rows $index 2] != $row_bottom + $index * $row_height} {
        error "spares: rows are not one height apart at row $index"
    }
}

proc take_span {x0 y0 x1 y1} {
    global rows row_count row_height row_bottom taken
    set first [expr {max(0, ($y0 - $row_bottom) / $row_height)}]
    set last  [expr {min($row_count - 1, ($y1 - 1 - $row_bottom) / $row_height)}]
    for {set index $first} {$index <= $last} {incr index} {
        lassign [lindex $rows $index] row rx0 ry0 rx1 ry1
        if {$ry1 <= $y0 || $ry0 >= $y1} {
            continue
        }
        lset taken $index [concat [lindex $taken $index] [list [list $x0 $x1]]]
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set margin 0
    if {[[$inst getMaster] isBlock]} {
        set margin [expr {round($sram_halo * $dbu)}]
    }
    take_span [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
for {set index 0} {$index < $row_count} {incr index} {
    lset taken $index [lsort -integer -index 0 [lindex $taken $index]]
}

# Allowed spans of a zone on a row: inside the region for a region's zone;
# for the channel and the free area, outside every region's fence
proc allowed_spans {zone ry0 ry1} {
    global region_box rows dbu
    set spans {}
    if {$zone ni {sram_channel free}} {
        lassign [dict get $region_box $zone] x0 y0 x1 y1
        if {$ry0 < round($y0 * $dbu) || $ry1 > round($y1 * $dbu)} {
            return {}
        }
        return [list [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]]
    }
    set fences {}
    dict for {name box} $region_box {
        if {$name eq "sram_channel"} {
            continue
        }
        lassign $box x0 y0 x1 y1
        if {round($y1 * $dbu) <= $ry0 || round($y0 * $dbu) >= $ry1} {
            continue
        }
        lappend fences [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
    }
    return [list "not" $fences]
}

# Lowest site-aligned x of a width within [lo, hi - width] nearest to want
proc nearest_x {lo hi width want origin pitch} {
    set first [expr {$origin + int(ceil(double($lo - $origin) / $pitch)) * $pitch}]
    set last  [expr {$origin + int(floor(double($hi - $width - $origin) / $pitch)) * $pitch}]
    if {$last < $first} {
        return ""
    }
    set x [expr {$origin + int(round(double($want - $origin) / $pitch)) * $pitch}]
    return [expr {min(max($x, $first), $last)}]
}

# Free gaps of a row between its taken spans, cut to the zone's spans
proc row_gaps {index zone} {
    global rows taken
    lassign [lindex $rows $index] row rx0 ry0 rx1 ry1
    set gaps {}
    set from $rx0
    foreach span [concat [lindex $taken $index] [list [list $rx1 $rx1]]] {
        lassign $span s0 s1
        if {$s0 > $from} {
            lappend gaps [list $from $s0]
        }
        set from [expr {max($from, $s1)}]
    }
    set allowed [allowed_spans $zone $ry0 $ry1]
    set cut {}
    if {[lindex $allowed 0] eq "not"} {
        # Remove the fences from every gap
        set cut $gaps
        foreach fence [lindex $allowed 1] {
            lassign $fence f0 f1
            set next {}
            foreach gap $cut {
                lassign $gap g0 g1
                if {$f1 <= $g0 || $f0 >= $g1} {
                    lappend next $gap
                    continue
                }
                if {$f0 > $g0} {
                    lappend next [list $g0 $f0]
                }
                if {$f1 < $g1} {
                    lappend next [list $f1 $g1]
                }
            }
            set cut $next
        }
    } else {
        foreach gap $gaps {
            lassign $gap g0 g1
            foreach span $allowed {
                lassign $span a0 a1
                set lo [expr {max($g0, $a0)}]
                set hi [expr {min($g1, $a1)}]
                if {$hi > $lo} {
                    lappend cut [list $lo $hi]
                }
            }
        }
    }
    return $cut
}

# Site nearest to a point (database units) for a cell of the given width:
# {row index, x} or empty
proc nearest_site {zone width tx ty} {
    global rows row_count row_height row_bottom search_radius dbu
    set best ""
    set best_distance [expr {$search_radius * $dbu}]
    set centre [expr {min($row_count - 1, max(0, ($ty - $row_bottom) / $row_height))}]
    set reach [expr {int(ceil($search_radius * $dbu / $row_height)) + 1}]
    for {set step 0} {$step <= $reach} {incr step} {
        foreach index [lsort -unique [list [expr {$centre - $step}] [expr {$centre + $step}]]] {
            if {$index < 0 || $index >= $row_count} {
                continue
            }
            lassign [lindex $rows $index] row rx0 ry0 rx1 ry1 pitch
            set dy [expr {abs(($ry0 + $ry1) / 2 - $ty)}]
            if {$dy >= $best_distance} {
                continue
            }
            foreach gap [row_gaps $index $zone] {
                lassign $gap g0 g1
                set x [nearest_x $g0 $g1 $width [expr {$tx - $width / 2}] $rx0 $pitch]
                if {$x eq ""} {
                    continue
                }
                set distance [expr {abs($x + $width / 2 - $tx) + $dy}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $index $x]
                }
            }
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set vss_net [$block findNet VSS]
set vdd_net [$block findNet VDD]
set counts [dict create]
set number 0

foreach group $groups {
    lassign $group zone flavour px py
    set tag [format "%sg%02d" $spare_prefix $number]
    incr number
    set tx [expr {round($px * $dbu)}]
    set ty [expr {round($py * $dbu)}]

    # The tie net holds every input of the group at 0
    set tie_net [odb::dbNet_create $block ${tag}_lo]

    # Widest cells first, so that the flip-flop stands nearest the point
    set cells [list [list tielo $spare_tie]]
    foreach {function cell} $spare_mix {
        lappend cells [list $function $cell]
    }
    set sized {}
    foreach pair $cells {
        lassign $pair function cell
        set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
            error "spares: no master ${cell}_ASAP7_75t_$flavour"
        }
        lappend sized [list $function $master [$master getWidth]]
    }
    set sized [lsort -integer -decreasing -index 2 $sized]

    foreach entry $sized {
        lassign $entry function master width
        set site [nearest_site $zone $width $tx $ty]
        if {$site eq ""} {
            error "spares: no free site within $search_radius um of ($px, $py) in $zone for $function"
        }
        lassign $site index x
        lassign [lindex $rows $index] row rx0 ry0 rx1 ry1 pitch orient
        set inst [odb::dbInst_create $block $master ${tag}_$function]
        $inst setOrient $orient
        $inst setLocation $x $ry0
        $inst setPlacementStatus FIRM
        take_span $x $ry0 [expr {$x + $width}] $ry1
        lset taken $index [lsort -integer -index 0 [lindex $taken $index]]
        if {[dict exists $region_group $zone]} {
            [dict get $region_group $zone] addInst $inst
        }

        # Every signal input, the clock too, on the tie net; outputs open
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set type [$mterm getSigType]
            if {$type in {POWER GROUND}} {
                continue
            }
            if {$function eq "tielo"} {
                if {[$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $tie_net
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }

        # Combinational spares are dont_touch against repair. The flip-flop
        # stays free of it, because the tree builder stops on one; with its
        # clock tied it has no timed path and no repair takes it.
        if {$function ne "sdff"} {
            $inst setDoNotTouch 1
        }
        dict incr counts "$zone [$master getName]"
    }
    # The tie net too, so that repair neither buffers nor splits it
    $tie_net setDoNotTouch 1
    puts [format "spares: %s in %-12s at (%.1f, %.1f)" $tag $zone $px $py]
}

global_connect

# Every spare on its supplies
foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
        continue
    }
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "spares: [$inst getName] has no $pin connection"
        }
    }
}

# -----------------------------------------------------------------------------
# Check and reports
# -----------------------------------------------------------------------------

check_placement -verbose

set spare_count 0
foreach key [lsort [dict keys $counts]] {
    puts [format "spares: %-32s %4d" $key [dict get $counts $key]]
    incr spare_count [dict get $counts $key]
}
set cell_count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr cell_count
    }
}
puts [format "spares: %d groups, %d cells, %.2f%% of %d cells" \
    $number $spare_count [expr {100.0 * $spare_count / $cell_count}] $cell_count]

estimate_parasitics -placement
report_stage_timing 6_spares
report_design_area

save_stage 6_spares 1
write_verilog $build/6_spares.v
