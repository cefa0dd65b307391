# =============================================================================
# synth.tcl: gatesyn synthesis of a level at the SS corner
# =============================================================================

set build $::env(BUILD)
set top   $::env(SYNTH_TOP)

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The make include lists RVT first, because the first library sets the time
# and load units, and the SRAM last, because its view is in ns and pF.
foreach library $::env(LIB_FILES) { read_liberty $library }

# Flops only from DFFHQNx1 to x3, whose SDFH twins scan insertion swaps in.
# The weak xp cells stay out as in the layout platform.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Every register keeps its RTL name and polarity, including registers that are
# constant or equal after reset, so that the RTL proof at sign-off pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n aresetn}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match //* $line]} { lappend sources $line }
}
close $list

read_rtl -top $top {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesis spends every spare picosecond on area, so it builds against a late
# cell derate of 10% instead of 5% to leave the layout some room.
set_timing_derate -late 1.10 -cell_delay

# Clock gates stay even where an enable turns out constant. Registers are
# skipped in the search because they have no cell before synthesis.
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[dict exists $registers [get_full_name $cell]]} continue
    if {[string match ICGx* [get_property $cell ref_name]]} { lappend clock_gates $cell }
}
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $build/synth_stages

write_netlist $build/1_synth.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results
report_cell_usage
report_estimate -path_count 4

set counts [dict create R 0 L 0 SL 0]
set total 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
        incr total
    }
}
set mix [open $build/synth/vt_mix.txt w]
puts $mix [format "%-6s %8s %7s" vt cells share]
dict for {vt count} $counts {
    puts $mix [format "%-6s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $mix [format "%-6s %8d" total $total]
close $mix
