# =============================================================================
# eco_limit_pins.tcl: slew and load violators as the routed ECO counts them
# =============================================================================

source flow/common.tcl

if {[info exists tree_sdc_file]} {
    set sdc_file $tree_sdc_file
}
define_corners {*}$corners
foreach lib $slow_libs {
    read_liberty -corner [lindex $corners 0] $lib
}
foreach lib $fast_libs {
    read_liberty -corner [lindex $corners 1] $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# The stage's database is read as DEF, which both timers take
read_def $::env(DEF)
set_stage_timing
set_built_clocks

if {[info exists eco_max_slew]} {
    set_max_transition $eco_max_slew [current_design]
}

# Instance and master pairs put back before the count, to stand for the
# database that an earlier round saw and then wrote over
if {[info exists ::env(SWAP)]} {
    foreach {name master} $::env(SWAP) {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "no instance $name"
        }
        puts "swap $name [[$inst getMaster] getName] -> $master"
        replace_cell $name $master
    }
}

foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

with_output_to_variable brief {report_check_types -max_slew -max_capacitance -violators}
set violators [regexp -all {VIOLATED} $brief]
puts $brief
report_check_types -max_slew -max_capacitance -violators -verbose

# Each pin over its limit with its net and the net's driver
foreach line [split $brief \n] {
    if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> name pin]} {
        continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        puts "eco_limit_pins: [string trim $line]"
        continue
    }
    set net [[$inst findITerm $pin] getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])"
        }
    }
    puts "eco_limit_pins: [string trim $line]  net [$net getName], driver $driver"
}
puts "eco_limit_pins: $violators pins over a slew or load limit"
