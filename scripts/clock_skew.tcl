# =============================================================================
# clock_skew.tcl: clock skew and insertion delay at SS and FF
# =============================================================================

# The level's settings
if {[info exists ::env(FLOW_CONFIG)]} {
    source $::env(FLOW_CONFIG)
} else {
    source flow/config.tcl
}

# Skew over each kind of sink at each corner within 5% of the clk period, and
# the two trees' mean register arrivals within 30 ps, because aclk and clk
# rise together at the pins
set clock_skew_limit    60.0
set clock_balance_limit 30.0

# Window of each SRAM clock pin's offset from the mean clk arrival at the
# registers, in ps, at SS and FF (specification, section 10). A later pin
# loses write hold and read setup; an earlier one loses write setup and read
# hold, counted without the SRAM's typical-only clock-to-output.
# These are the windows of ifec. A derivative level keeps its own in
# flow/LEVEL/sram_windows.tcl, outside the settings that the stages read.
if {[file exists flow/$design/sram_windows.tcl]} {
    source flow/$design/sram_windows.tcl
} else {
    set sram_offset_windows {
        u_store.u_bank0_high.u_macro {ss {-105 46} ff {-51 -17}}
        u_store.u_bank0_low.u_macro  {ss {-62 77}  ff {-32 8}}
        u_store.u_bank1_high.u_macro {ss {-90 62}  ff {-44 -7}}
        u_store.u_bank1_low.u_macro  {ss {-82 80}  ff {-43 9}}
    }
}

define_corners {*}$corners
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty -corner [lindex $corners 0] $lib
}
foreach lib $fast_libs {
    read_liberty -corner [lindex $corners 1] $lib
}
read_def $::env(DEF)

# Port budgets play no part here, so the SDC is read as before the tree
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
    set parasitics "SPEF $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

# Register and macro clock pins of a clock. Clock gates pass the clock on and
# are no sinks.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
        if {1 in [lmap output $outputs {sta::is_clock $output}]} {
            continue
        }
        lappend sinks $pin
    }
    return $sinks
}

# Late arrival of the rising clock edge at a pin
proc rise_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] \
            %f:%f early late] != 2} {
        return {}
    }
    return $late
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

puts "Clock tree check of $::env(DEF), parasitics $parasitics"
puts [format "%-6s %-6s %-9s %6s %9s %9s %9s %9s" \
    clock corner sinks count "min ps" "mean ps" "max ps" "skew ps"]

set failures {}
set means [dict create]
set macro_pins [dict create]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set groups [dict create registers {} macros {}]

    # A sink on the port net itself means that no tree was built
    set direct 0
    foreach pin [clock_sinks $clock] {
        set net [get_nets -of_objects $pin]
        if {[llength [get_ports -quiet -of_objects $net]] > 0} {
            incr direct
        }
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            dict lappend groups macros $pin
        } else {
            dict lappend groups registers $pin
        }
    }
    if {[llength [dict get $groups registers]] == 0} {
        lappend failures "$clock has no register sinks"
        continue
    }
    if {$direct > 0} {
        lappend failures "$clock has no tree: $direct sinks hang on the port $source"
    }
    dict set macro_pins $clock [dict get $groups macros]

    foreach corner $corners {
        dict for {kind pins} $groups {
            if {[llength $pins] == 0} {
                continue
            }
            set arrivals {}
            foreach pin $pins {
                set arrival [rise_arrival $pin $clock $corner]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
            if {[llength $arrivals] == 0} {
                lappend failures "$clock has no arrivals at its $kind at $corner"
                continue
            }
            set low  [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            if {$kind eq "registers"} {
                dict set means $corner $clock $mean
            }
            puts [format "%-6s %-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f" \
                $clock $corner $kind [llength $pins] $low $mean $high [expr {$high - $low}]]
            if {$high - $low > $clock_skew_limit} {
                lappend failures [format "%s skew over its %s at %s is %.1f ps, limit %.1f ps" \
                    $clock $kind $corner [expr {$high - $low}] $clock_skew_limit]
            }
        }
    }
}

# Both clocks rise together at the block pins, so their trees are compared
dict for {corner clocks} $means {
    if {[dict exists $clocks clk] && [dict exists $clocks aclk]} {
        set offset [expr {[dict get $clocks aclk] - [dict get $clocks clk]}]
        puts [format "aclk - clk mean register arrival at %s: %.1f ps" $corner $offset]
        if {abs($offset) > $clock_balance_limit} {
            lappend failures [format "aclk and clk trees differ by %.1f ps at %s, limit %.1f ps" \
                $offset $corner $clock_balance_limit]
        }
    }
}

# Each SRAM clock pin against its window, from the registers' mean arrival
set seen {}
foreach clock [dict keys $macro_pins] {
    foreach pin [dict get $macro_pins $clock] {
        set name [get_full_name [$pin instance]]
        if {$clock ne "clk" || ![dict exists $sram_offset_windows $name]} {
            lappend failures "$name is clocked by $clock and has no clock offset window"
            continue
        }
        lappend seen $name
        foreach corner $corners {
            set arrival [rise_arrival $pin $clock $corner]
            if {$arrival eq "" || ![dict exists $means $corner clk]} {
                lappend failures "no clock offset of $name at $corner"
                continue
            }
            set offset [expr {$arrival - [dict get $means $corner clk]}]
            lassign [dict get $sram_offset_windows $name $corner] low high
            puts [format "SRAM clock offset %-28s at %s: %7.1f ps, window %5.0f to %4.0f ps" \
                $name $corner $offset $low $high]
            if {$offset < $low || $offset > $high} {
                lappend failures [format "clock offset of %s at %s is %.1f ps, outside %.0f to %.0f ps" \
                    $name $corner $offset $low $high]
            }
        }
    }
}
foreach name [dict keys $sram_offset_windows] {
    if {$name ni $seen} {
        lappend failures "SRAM $name is not a clock sink"
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "PASS: every clock has a built tree within the skew and balance limits, and every SRAM clock pin within its offset window"
