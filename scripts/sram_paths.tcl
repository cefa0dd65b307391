# =============================================================================
# sram_paths.tcl: SRAM clock offsets and the slacks of the SRAM paths
# =============================================================================

# For each SRAM and corner: the offset of its clock pin from the mean clk
# arrival at the registers, the worst write (into the SRAM) and read (out of
# it) setup and hold slacks in mode func, and the SRAM's own delay on the
# worst read hold path. The clock offset windows of the specification
# (section 10) are derived from these figures, as the script prints them:
#
#   later by d:   write hold and read setup lose d
#   earlier by d: write setup and read hold lose d, and the read hold is
#                 counted without the SRAM's clock-to-output, whose view is
#                 typical only
#
# It reports and checks nothing; the clock skew check holds the windows.

if {[info exists ::env(FLOW_CONFIG)]} {
    source $::env(FLOW_CONFIG)
} else {
    source flow/config.tcl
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
set ::clock_tree_built 1
# Mode func as sign-off reads it, from the level's own constraints
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}

proc rise_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] \
            %f:%f early late] != 2} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    return $late
}

proc worst {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack]
    if {[llength $paths] == 0} {
        error "no path for $args"
    }
    return [lindex $paths 0]
}

# Register clock pins of clk, clock gates left out, as the skew check counts
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
    set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} {
        continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock]} {
        lappend registers $pin
    }
}

set block [ord::get_db_block]
set srams [lsort [lmap inst [lsearch -all -inline -regexp [$block getInsts] .] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
puts "SRAM paths of $::env(DEF), parasitics $::env(SPEF), mode func"
puts [format "%-28s %-6s %8s %8s %8s %8s %8s %8s %8s %8s" sram corner offset \
    "wr setup" "wr hold" "rd setup" "rd hold" "rd c-q" "earliest" "latest"]
foreach corner $corners {
    set sum 0.0
    foreach pin $registers {
        set sum [expr {$sum + [rise_arrival $pin clk $corner]}]
    }
    set mean [expr {$sum / [llength $registers]}]
    foreach name $srams {
        set cell    [get_cells $name]
        set inputs  [get_pins -of_objects $cell -filter "direction == input"]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set offset  [expr {[rise_arrival [get_pins $name/clk] clk $corner] - $mean}]
        set write_setup [get_property [worst -path_delay max -scenes $corner -to $inputs] slack]
        set write_hold  [get_property [worst -path_delay min -scenes $corner -to $inputs] slack]
        set read_setup  [get_property [worst -path_delay max -scenes $corner -from $outputs] slack]
        set read_path   [worst -path_delay min -scenes $corner -from $outputs]
        set read_hold   [get_property $read_path slack]

        # The SRAM's clock-to-output on that path: the arrival at its output
        # pin less the arrival at its clock pin
        with_output_to_variable text {
            report_checks -path_delay min -scenes $corner -from $outputs -format full -digits 3
        }
        set clock_arrival {}
        set output_arrival {}
        foreach line [split $text \n] {
            if {$clock_arrival eq "" && [regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+\S\s+\S+/clk\s} $line -> delay at]} {
                set clock_arrival $at
            } elseif {$output_arrival eq "" && [regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+\S\s+\S+/rd_out\[} $line -> delay at]} {
                set output_arrival $at
            }
        }
        if {$clock_arrival eq "" || $output_arrival eq ""} {
            error "no clock or output point on the read hold path of $name at $corner"
        }
        set clock_to_output [expr {$output_arrival - $clock_arrival}]

        set later   [expr {min($write_hold, $read_setup)}]
        set earlier [expr {min($write_setup, $read_hold - $clock_to_output)}]
        puts [format "%-28s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
            $name $corner $offset $write_setup $write_hold $read_setup $read_hold $clock_to_output \
            [expr {$offset - $earlier}] [expr {$offset + $later}]]
    }
}
