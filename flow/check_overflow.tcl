# =============================================================================
# check_overflow.tcl: global route overflow by floorplan region
# =============================================================================

# The regions named after the DEF and the report, by default the two ACS
# arrays, must show no overflow
if {[llength $argv] < 2} {
    puts "usage: check_overflow.tcl DEF REPORT \[REGION ...\]"
    exit 2
}
lassign $argv def_file report_file
set strict [lrange $argv 2 end]
if {[llength $strict] == 0} {
    set strict {forward backward}
}

proc fail {text} {
    puts "FAIL  $text"
    exit 1
}

# -----------------------------------------------------------------------------
# Region boxes
# -----------------------------------------------------------------------------

if {[catch {open $def_file} stream]} {
    fail "cannot read $def_file"
}
set units   0
set boxes   {}
set inside  0
while {[gets $stream line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        continue
    }
    if {[regexp {^REGIONS \d+} $line]} {
        set inside 1
        continue
    }
    if {!$inside} {
        if {[regexp {^COMPONENTS} $line]} {
            break
        }
        continue
    }
    if {[regexp {^END REGIONS} $line]} {
        break
    }
    if {![regexp {^\s*-\s+(\S+)\s+(.*);} $line -> name rects]} {
        close $stream
        fail "unparsed region line in $def_file: $line"
    }
    foreach {- x0 y0 x1 y1} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $rects] {
        lappend boxes $name [list $x0 $y0 $x1 $y1]
    }
}
close $stream

if {$units == 0 || [llength $boxes] == 0} {
    fail "no units or no regions in $def_file"
}
set totals [dict create]
foreach {name box} $boxes {
    dict set totals $name 0
}
foreach name $strict {
    if {![dict exists $totals $name]} {
        fail "region $name is not in $def_file"
    }
}

# -----------------------------------------------------------------------------
# Overflow of each congested gcell
# -----------------------------------------------------------------------------

# The router writes one entry a gcell edge, whose congestion is its usage over
# capacity. An entry is counted in the region that holds the centre of its box.
if {![file exists $report_file]} {
    fail "no congestion report $report_file"
}
set stream [open $report_file]
set entries  0
set total    0
set outside  0
set overflow ""
while {[gets $stream line] >= 0} {
    if {[regexp {^violation type:} $line]} {
        if {$overflow ne ""} {
            fail "entry $entries of $report_file has no box"
        }
        incr entries
        set overflow -1
    } elseif {[regexp {^\s*comment:.*\mcongestion:(\d+)} $line -> value]} {
        set overflow $value
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} \
                  $line -> x0 y0 x1 y1]} {
        if {$overflow eq "" || $overflow < 0} {
            fail "entry $entries of $report_file has a box but no congestion"
        }
        set x [expr {($x0 + $x1) / 2 * $units}]
        set y [expr {($y0 + $y1) / 2 * $units}]
        set owner ""
        foreach {name box} $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
                set owner $name
                break
            }
        }
        if {$owner eq ""} {
            incr outside $overflow
        } else {
            dict incr totals $owner $overflow
        }
        incr total $overflow
        set overflow ""
    } elseif {[regexp {^\s*srcs:} $line] || [string trim $line] eq ""} {
        continue
    } else {
        fail "unparsed line in $report_file: $line"
    }
}
close $stream
if {$overflow ne ""} {
    fail "last entry of $report_file has no box"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set faults 0
dict for {name value} $totals {
    set verdict "     "
    if {$name in $strict} {
        set verdict [expr {$value == 0 ? "pass " : "FAIL "}]
        if {$value > 0} {
            incr faults
        }
    }
    puts [format "%s region %-9s overflow %5d" $verdict $name $value]
}
puts [format "      outside regions   overflow %5d" $outside]
puts [format "      total             overflow %5d in %d entries" $total $entries]
if {$faults > 0} {
    exit 1
}
