# =============================================================================
# hold_buffers.tcl: hold buffers of a routed block by place and endpoint group
# =============================================================================
#
# Reads DEF (a routed stage) and counts the cells that hold repair added,
# whose names start with "hold". Each is placed in the region whose box holds
# its origin, in the SRAM channel between the two macro columns, or in no
# region. Each is given the group of the pins that it serves, found by
# following its output through further hold cells to the first other cell:
#
#   scan in       SI pins of scan flops
#   scan enable   SE pins of scan flops and clock gates
#   SRAM input    input pins of the SRAMs
#   functional D  D pins of flops
#   output port   ports of the block
#   logic         inputs of any other cell
#   mixed         loads of more than one group
#
# A hold cell with no load, or a DEF without hold cells, fails the script.

set flow_config flow/config.tcl
if {[info exists ::env(FLOW_CONFIG)]} {
    set flow_config $::env(FLOW_CONFIG)
}
source $flow_config

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# -----------------------------------------------------------------------------
# Places: regions, then the channel between the SRAM columns
# -----------------------------------------------------------------------------

set boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $boxes] == 0} {
    error "no regions in $::env(DEF)"
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getBBox]
    }
}
if {[llength $srams] != 4} {
    error "expected four SRAMs, found [llength $srams]"
}
# The channel spans from the west column's east edge to the east column's
# west edge, up to the top of the upper macros
set west_edges {}
set east_edges {}
set tops {}
foreach box $srams {
    lappend west_edges [$box xMin]
    lappend east_edges [$box xMax]
    lappend tops [$box yMax]
}
set channel_x0 [lindex [lsort -integer $east_edges] 0]
set channel_x1 [lindex [lsort -integer -decreasing $west_edges] 0]
set channel_y1 [lindex [lsort -integer -decreasing $tops] 0]
if {$channel_x1 <= $channel_x0} {
    error "SRAM columns leave no channel"
}

proc place_of {inst} {
    global boxes channel_x0 channel_x1 channel_y1
    lassign [$inst getOrigin] x y
    if {$x >= $channel_x0 && $x < $channel_x1 && $y < $channel_y1} {
        return "SRAM channel"
    }
    foreach entry $boxes {
        lassign $entry name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return "no region"
}

# -----------------------------------------------------------------------------
# Endpoint groups
# -----------------------------------------------------------------------------

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

proc group_of_pin {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return "SRAM input"
    }
    if {$pin eq "SE"} {
        return "scan enable"
    }
    if {$pin eq "SI"} {
        return "scan in"
    }
    if {[$master isSequential] && $pin eq "D"} {
        return "functional D"
    }
    return "logic"
}

# Groups of the loads behind one hold cell
proc load_groups {inst} {
    set groups [dict create]
    set queue [list $inst]
    set seen [dict create $inst 1]
    while {[llength $queue] > 0} {
        set next {}
        foreach cell $queue {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set sink [$load getInst]
                    if {[is_hold $sink]} {
                        if {![dict exists $seen $sink]} {
                            dict set seen $sink 1
                            lappend next $sink
                        }
                        continue
                    }
                    dict set groups [group_of_pin $load] 1
                }
                if {[llength [$net getBTerms]] > 0} {
                    dict set groups "output port" 1
                }
            }
        }
        set queue $next
    }
    return [dict keys $groups]
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

set group_names {"scan in" "scan enable" "SRAM input" "functional D" "output port" "logic" "mixed"}
set count [dict create]
set places {}
set total 0
set unloaded 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set groups [load_groups $inst]
    if {[llength $groups] == 0} {
        incr unloaded
        puts "hold cell [$inst getName] drives no load"
        continue
    }
    set group [expr {[llength $groups] == 1 ? [lindex $groups 0] : "mixed"}]
    set place [place_of $inst]
    if {$place ni $places} {
        lappend places $place
    }
    dict incr count "$place|$group"
    dict incr count "total|$group"
    dict incr count "$place|total"
}
if {$total == 0} {
    error "no hold cells in $::env(DEF)"
}

puts "Hold buffers of $::env(DEF)"
puts [format "channel: x %.1f to %.1f um, y up to %.1f um" [um $channel_x0] [um $channel_x1] [um $channel_y1]]
set header [format "%-14s" place]
foreach group [concat $group_names total] {
    append header [format " %12s" $group]
}
puts $header
foreach place [concat [lsort $places] total] {
    set line [format "%-14s" $place]
    foreach group [concat $group_names total] {
        set value 0
        if {[dict exists $count "$place|$group"]} {
            set value [dict get $count "$place|$group"]
        }
        if {$place eq "total" && $group eq "total"} {
            set value [expr {$total - $unloaded}]
        }
        append line [format " %12d" $value]
    }
    puts $line
}
puts "hold cells: $total, without load: $unloaded"
if {$unloaded > 0} {
    exit 1
}
