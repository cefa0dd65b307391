#!/usr/bin/env tclsh
# =============================================================================
# scan_shift_sim.tcl: shift test of every scan chain in a netlist
# =============================================================================

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: scan_shift_sim.tcl NETLIST \[CHAIN_REPORT\]"
    exit 2
}
set netlist [file normalize [lindex $argv 0]]
set report  [file normalize [file join [file dirname $netlist] scan_chains.txt]]
if {[llength $argv] == 2} {
    set report [file normalize [lindex $argv 1]]
}
foreach path [list $netlist $report] {
    if {![file readable $path]} {
        puts stderr "scan_shift_sim: cannot read $path"
        exit 2
    }
}

set root     [file dirname [file dirname [file normalize [info script]]]]
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
set platform [file join $flow_home platforms asap7]
set work     [file join [file dirname $netlist] scan_sim]
file mkdir $work

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit ships models of its RVT cells only. The other flavours are copies
# with the suffix renamed, which is safe because every flavour of a cell has
# the same function.
set sources {}
foreach pattern {*AO_RVT*.v *INVBUF_RVT*.v *OA_RVT*.v *SEQ_RVT*.v *SIMPLE_RVT*.v empty.v} {
    lappend sources {*}[lsort [glob [file join $platform verilog stdcell $pattern]]]
}

set text ""
foreach source $sources {
    set file [open $source r]
    append text [read $file] "\n"
    close $file
}

set models {}
foreach suffix {R L SL} {
    set model [file join $work cells_$suffix.v]
    set file  [open $model w]
    puts $file [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$suffix"]
    close $file
    lappend models $model
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set file [open $netlist r]
set netlist_text [read $file]
close $file

set macros [lsort -unique [regexp -all -inline {\mfakeram\w+} $netlist_text]]
foreach macro $macros {
    set found [glob -nocomplain [file join $platform verilog $macro.sv] [file join $platform verilog $macro.v]]
    if {[llength $found] == 0} {
        puts stderr "scan_shift_sim: no model for $macro"
        exit 2
    }
    lappend models [lindex $found 0]
}

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------

# The bench instantiates ifec. A level with another top module, which has the
# same scan ports, gets a copy of the bench that instantiates that module.
set modules [regexp -all -inline -line {^\s*module\s+\\?(\S+?)\s*\(} $netlist_text]
set modules [lmap {line name} $modules {set name}]
if {[llength $modules] != 1} {
    puts stderr "scan_shift_sim: [llength $modules] modules in $netlist, one flat top expected"
    exit 2
}
set top [lindex $modules 0]

set file [open [file join $root scripts scan_shift_tb.sv] r]
set bench_text [read $file]
close $file
if {[regsub {\mifec(\s+dut\s*\()} $bench_text "$top\\1" bench_text] != 1} {
    puts stderr "scan_shift_sim: no ifec instance in scripts/scan_shift_tb.sv"
    exit 2
}
set bench [file join $work scan_shift_tb.sv]
set file [open $bench w]
puts -nonewline $file $bench_text
close $file

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

set filelist [file join $work files.f]
set file [open $filelist w]
puts $file [join [concat $models [list $netlist $bench]] "\n"]
close $file

set simulate [file join $root tools simulate.sh]
if {[catch {exec $simulate scan_shift_tb $filelist +scan_report=$report >@ stdout 2>@ stderr}]} {
    puts stderr "scan_shift_sim: FAIL ($top, $netlist)"
    exit 1
}
puts "scan_shift_sim: PASS ($top, $netlist)"
