# =============================================================================
# 14_abstract.tcl: LEF abstract with the M7 lane tracks open
# =============================================================================

# The level's settings, and the database that it hands off
set flow_config flow/config.tcl
if {[info exists ::env(FLOW_CONFIG)]} {
    set flow_config $::env(FLOW_CONFIG)
}
source $flow_config
set handoff $::env(HANDOFF_STAGE)

# The spared base's abstract goes to a folder of its own, for the comparison
# with the ECO's
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $views
read_db $build/$handoff.odb

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$tech getDbUnitsPerMicron]
set m7    [$tech findLayer $reserved_layer]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

# A lane is a reserved track's blockage widened by the layer spacing, so that
# a chip wire on the track clears every shape of the block
set spacing [$m7 getSpacing]
set lanes   {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} {
        continue
    }
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        error "reserved $reserved_layer blockage at x [$box xMin] does not span the block"
    }
    lappend lanes [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
}
set lanes [lsort -integer -index 0 $lanes]
set lows  [lmap lane $lanes {lindex $lane 0}]
puts "lanes on $reserved_layer: [llength $lanes]"
if {[llength $lanes] == 0} {
    error "no reserved $reserved_layer tracks in the database"
}

proc in_lane {x_min x_max} {
    global lanes lows
    set index [lsearch -sorted -integer -bisect $lows [expr {$x_max - 1}]]
    if {$index < 0} {
        return 0
    }
    return [expr {[lindex $lanes $index 1] > $x_min}]
}

# -----------------------------------------------------------------------------
# Block metal clear of the lanes
# -----------------------------------------------------------------------------

set shapes 0
set inside 0

proc check_box {owner x_min x_max} {
    global shapes inside reserved_layer
    incr shapes
    if {[in_lane $x_min $x_max]} {
        incr inside
        puts "$owner has $reserved_layer metal in a lane at x $x_min"
    }
}

# M7 boxes of a via placed with its lower left corner at x
proc via_boxes {via x} {
    global m7
    set boxes [$via getBoxes]
    set origin [expr {$x - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
    set found {}
    foreach box $boxes {
        if {[$box getTechLayer] eq $m7} {
            lappend found [list [expr {$origin + [$box xMin]}] [expr {$origin + [$box xMax]}]]
        }
    }
    return $found
}

# Signal wires
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [via_boxes $via [$shape xMin]] {
                check_box "net [$net getName]" {*}$box
            }
        } elseif {[$shape getTechLayer] eq $m7} {
            check_box "net [$net getName]" [$shape xMin] [$shape xMax]
        }
    }
}

# Supply grid
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[$sbox getTechLayer] eq $m7} {
                    check_box "supply [$net getName]" [$sbox xMin] [$sbox xMax]
                }
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            foreach box [via_boxes $via [$sbox xMin]] {
                check_box "supply [$net getName]" {*}$box
            }
        }
    }
}

puts "block $reserved_layer shapes: $shapes, in lanes: $inside"
if {$inside > 0} {
    error "the block uses reserved $reserved_layer tracks"
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Every layer in use is obstructed over the whole block, so that the chip
# router finds no gap between the shapes of the block
set plain $build/14_abstract_plain.lef
write_abstract_lef -bloat_occupied_layers $plain

# On M7 the obstructions fill the block between the lanes, which covers every
# track that the block may use
set obstructions {}
set x [$die xMin]
foreach lane $lanes {
    lassign $lane low high
    if {$low > $x} {
        lappend obstructions [list $x $low]
    }
    set x [expr {max($x, $high)}]
}
if {$x < [$die xMax]} {
    lappend obstructions [list $x [$die xMax]]
}

proc microns {value} {
    string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] .
}

set y_min [microns [$die yMin]]
set y_max [microns [$die yMax]]
set m7_lines [list "    LAYER $reserved_layer ;"]
foreach obstruction $obstructions {
    lassign $obstruction x_min x_max
    lappend m7_lines "     RECT  [microns $x_min] $y_min [microns $x_max] $y_max ;"
}

# -----------------------------------------------------------------------------
# M7 obstructions replaced
# -----------------------------------------------------------------------------

set channel [open $plain]
set lines [split [read $channel] \n]
close $channel

set out      {}
set in_obs   0
set skipping 0
set replaced 0
foreach line $lines {
    set word   ""
    set second ""
    regexp {^\s*(\S+)\s*(\S*)} $line -> word second
    if {$word eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $word eq "LAYER"} {
        set skipping [expr {$second eq $reserved_layer}]
        if {$skipping} {
            lappend out {*}$m7_lines
            incr replaced
            continue
        }
    } elseif {$in_obs && $word eq "END"} {
        if {!$replaced} {
            lappend out {*}$m7_lines
            incr replaced
        }
        set in_obs 0
        set skipping 0
    }
    if {!$skipping} {
        lappend out $line
    }
}
if {$replaced != 1} {
    error "the abstract has no OBS section to take the $reserved_layer obstructions"
}

set channel [open $views/$design.lef w]
puts -nonewline $channel [join $out \n]
close $channel
puts "abstract written: $views/$design.lef, [llength $obstructions] $reserved_layer obstructions"
