# =============================================================================
# power_estimate.tcl: workload power and static IR drop of a stage
# =============================================================================

set flow_config flow/config.tcl
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
    set flow_config $::env(FLOW_CONFIG)
}
source $flow_config

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

set supply_volts    0.7
set sram_added_mw   3.0
set ir_limit_pct    3.0
set min_annotated   0.5
set activity_scope  ifec_tb/dut
set activity_prefix ""
set supply_nets     {VDD VSS}

# Clock gates are kit cells inside an RTL wrapper, so the simulation records
# their output under the wrapper's net name
set wrapper_outputs {GCLK gated_clk}

set typical_libs [string map {_SS_ _TT_} $slow_libs]

proc fail {message} {
    puts "power_estimate: FAIL $message"
    exit 1
}

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach name {POWER_DB POWER_ACTIVITY POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {POWER_DB POWER_ACTIVITY} {
    if {![file readable $::env($name)]} {
        fail "$name $::env($name) cannot be read"
    }
}
set database $::env(POWER_DB)
set activity $::env(POWER_ACTIVITY)
set report   $::env(POWER_REPORT)
set spef     [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
    fail "POWER_SPEF $spef cannot be read"
}
if {[info exists ::env(POWER_SCOPE)] && $::env(POWER_SCOPE) ne ""} {
    set activity_scope $::env(POWER_SCOPE)
}
if {[info exists ::env(POWER_PREFIX)]} {
    set activity_prefix $::env(POWER_PREFIX)
}
set output_dir [file dirname [file normalize $report]]
file mkdir $output_dir

# -----------------------------------------------------------------------------
# Design at TT
# -----------------------------------------------------------------------------

foreach lib $typical_libs {
    read_liberty $lib
}
if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block     [ord::get_db_block]
set tech      [ord::get_db_tech]
set dbu       [$tech getDbUnitsPerMicron]
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# The SDC gives the clocks, the scan enable case and the port loads
read_sdc $sdc_file

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Global routes, where the stage has them
set guided_nets 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided_nets
    }
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from [file tail $spef]"
} elseif {$guided_nets > 0} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes ($guided_nets nets)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# -----------------------------------------------------------------------------
# Activity file
# -----------------------------------------------------------------------------

# Toggle count and high time of each net under the scope, keyed by the name
# that synthesis gives it when it flattens the hierarchy
proc read_saif {path scope} {
    set scope [split [string map {. /} $scope] /]
    set depth [llength $scope]
    set units {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
    set counts [dict create]
    set stack {}
    set unit_seconds ""
    set duration ""

    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line    [string trim $line]
        set bare    [regsub -all {\\.} $line {}]
        set balance [expr {[regexp -all {\(} $bare] - [regexp -all {\)} $bare]}]

        if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*([a-z]+)\s*\)$} $line -> size unit]} {
            if {![dict exists $units $unit]} {
                fail "$path:$number: time unit $unit"
            }
            set unit_seconds [expr {$size * [dict get $units $unit]}]
        } elseif {[regexp {^\(DURATION\s+([0-9.eE+]+)\s*\)$} $line -> duration]} {
            continue
        } elseif {[regexp {^\(INSTANCE\s+(?:"[^"]*"\s+)?(\S+)$} $line -> name]} {
            lappend stack [regsub -all {\\(.)} $name {\1}]
        } elseif {[regexp {^\((NET|PORT)$} $line]} {
            lappend stack ""
        } elseif {$balance < 0} {
            if {[llength $stack] < -$balance} {
                fail "$path:$number: unbalanced parentheses"
            }
            set stack [lrange $stack 0 end+$balance]
        } elseif {$balance > 0} {
            lappend stack "?"
        } elseif {[llength $stack] > 0 && [lindex $stack end] eq ""} {
            if {![regexp {^\((\S+)\s} $line -> name]
                    || ![regexp {\(TC\s+(\d+)\)} $line -> toggles]
                    || ![regexp {\(T1\s+(\d+)\)} $line -> high]} {
                fail "$path:$number: unparsed line: $line"
            }
            set instances [lsearch -all -inline -not -regexp $stack {^\??$}]
            if {[lrange $instances 0 [expr {$depth - 1}]] ne $scope} {
                continue
            }
            set path_names [lrange $instances $depth end]
            lappend path_names [regsub -all {\\(.)} $name {\1}]
            dict set counts [join $path_names .] [list $toggles $high]
        }
    }
    close $channel

    if {[llength $stack] > 0} {
        fail "$path ends inside [llength $stack] open blocks"
    }
    if {$unit_seconds eq "" || $duration eq "" || $duration <= 0} {
        fail "$path has no TIMESCALE or DURATION"
    }
    if {[dict size $counts] == 0} {
        fail "$path has no nets under [join $scope /]"
    }
    return [list $counts $duration $unit_seconds]
}

# The kit's libraries count time in ps, and the densities below are per ns
set_cmd_units -time ns
lassign [read_saif $activity $activity_scope] counts duration unit_seconds
set run_ns [expr {$duration * $unit_seconds * 1e9}]
puts [format "activity: %d nets under %s over %.3f ns" [dict size $counts] $activity_scope $run_ns]

# Density per ns and duty of a name in the file, or an empty list
proc file_activity {name inverted} {
    global counts duration run_ns
    if {![dict exists $counts $name]} {
        return {}
    }
    lassign [dict get $counts $name] toggles high
    set duty [expr {double($high) / $duration}]
    if {$inverted} {
        set duty [expr {1.0 - $duty}]
    }
    return [list [expr {$toggles / $run_ns}] $duty]
}

# A name of the database as the simulation scope sees it
proc scope_name {name} {
    global activity_prefix
    if {$activity_prefix eq ""} {
        return $name
    }
    if {[string first $activity_prefix $name] != 0} {
        return ""
    }
    return [string range $name [string length $activity_prefix] end]
}

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

# Input ports and the outputs of registers, SRAMs and clock gates are the
# state pins. An RTL simulation names only these, under their RTL names, and
# every other pin takes its activity by propagation from them. A netlist
# simulation also names each net, which then sets the pin that drives it.

# Registers and SRAMs by flat name
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [plain_name $cell] 1
}
set blocks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set blocks [string map {\\ {}} [$inst getName]] 1
    }
}

set state_pins  0
set state_found 0
set drivers     0
set nets_found  0
set missing     {}

# Input ports, of which the clocks keep the activity of their definition
set clock_ports [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [plain_name $source] 1
    }
}
foreach port [all_inputs] {
    incr state_pins
    set values [file_activity [plain_name $port] 0]
    if {$values eq ""} {
        lappend missing [plain_name $port]
        continue
    }
    incr state_found
    if {![dict exists $clock_ports [plain_name $port]]} {
        lassign $values density duty
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}

# Cell outputs
set macros {}
foreach cell [get_cells *] {
    set name  [plain_name $cell]
    set local [scope_name $name]
    set kind  ""
    if {[dict exists $blocks $name]} {
        set kind macro
        lappend macros $cell
    } elseif {[dict exists $registers $name]} {
        # Synthesis appends the kind of register it mapped, such as $_DFF_P_
        set kind register
        regexp {^(.+)\$_[A-Z0-9]+_[A-Z0-9]+_$} $local -> local
    }

    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set port [get_property $pin name]
        set net  [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
        incr drivers

        # The net's own name first, then the RTL name of a state pin
        set values [file_activity [scope_name [plain_name $net]] 0]
        if {$values ne ""} {
            incr nets_found
        }
        set state 1
        if {$kind eq "macro"} {
            set rtl [list $local.$port 0]
        } elseif {$kind eq "register"} {
            set rtl [list $local [expr {$port eq "QN"}]]
        } elseif {[dict exists $wrapper_outputs $port]} {
            set parent [join [lrange [split $local .] 0 end-1] .]
            set rtl [list $parent.[dict get $wrapper_outputs $port] 0]
        } else {
            set state 0
        }
        if {$state} {
            incr state_pins
            if {$values eq ""} {
                set values [file_activity {*}$rtl]
            }
            if {$values eq ""} {
                lappend missing [plain_name $pin]
                continue
            }
            incr state_found
        }
        if {$values ne ""} {
            lassign $values density duty
            set_power_activity -pins $pin -density $density -duty $duty
        }
    }
}

set share [expr {$state_pins > 0 ? double($state_found) / $state_pins : 0.0}]
puts [format "annotated: %d of %d state pins (%.1f%%), %d of %d net drivers by net name" \
    $state_found $state_pins [expr {100.0 * $share}] $nets_found $drivers]
if {$share < $min_annotated} {
    fail "only $state_found of $state_pins state pins are in $activity, missing for example [lrange $missing 0 4]"
}
if {[llength $missing] > 0} {
    puts "not in the activity file: [lrange $missing 0 9]"
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Internal, switching, leakage and total watts of each row of report_power,
# by group or by cell
proc power_rows {text} {
    set rows [dict create]
    set number {[-+0-9.]+e[-+][0-9]+}
    foreach line [split $text \n] {
        set fields [regexp -inline -all {\S+} $line]
        if {[llength $fields] < 5} {
            continue
        }
        if {[regexp "^$number\$" [lindex $fields 0]]} {
            set name   [string map {\\ {}} [lindex $fields 4]]
            set values [lrange $fields 0 3]
        } else {
            set name   [lindex $fields 0]
            set values [lrange $fields 1 4]
        }
        if {[llength [lsearch -all -regexp $values "^$number\$"]] == 4} {
            dict set rows $name $values
        }
    }
    return $rows
}

with_output_to_variable text {report_power -digits 6}
set groups [power_rows $text]
foreach group {Total Clock Macro} {
    if {![dict exists $groups $group]} {
        fail "no $group row in report_power"
    }
}
lassign [dict get $groups Total] internal switching leakage cell_total
set clock_total [lindex [dict get $groups Clock] 3]
set macro_total [lindex [dict get $groups Macro] 3]

# Rows of single cells, by name
proc cell_power {cells} {
    if {[llength $cells] == 0} {
        return [dict create]
    }
    with_output_to_variable text [list report_power -instances $cells -digits 6]
    set watts [power_rows $text]
    if {[dict size $watts] != [llength $cells]} {
        fail "report_power listed [dict size $watts] of [llength $cells] cells"
    }
    return $watts
}

# Each SRAM gets its Liberty power and the allowance, in the grid too
set grid_watts [dict create]
dict for {name watts} [cell_power $macros] {
    dict set grid_watts $name [expr {[lindex $watts 3] + $sram_added_mw * 1e-3}]
}
set added      [expr {[llength $macros] * $sram_added_mw * 1e-3}]
set total      [expr {$cell_total + $added}]
set sram_total [expr {$macro_total + $added}]

# -----------------------------------------------------------------------------
# Clock nets without a tree
# -----------------------------------------------------------------------------

# Before the clock tree is built a clock gate drives hundreds of sinks, and
# the switching power of its net would sit in that one cell. For the grid it
# is shared among the sinks, near which the tree's last buffers will stand.
set spread_fanout 64
set spread_nets   0
set spread_sinks  0

foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || ![sta::is_clock $pin]} {
            continue
        }
        set sinks [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
        if {[llength $sinks] <= $spread_fanout} {
            continue
        }
        set driver [plain_name $cell]
        lassign [dict get [cell_power [list $cell]] $driver] - net_watts - driver_watts
        if {![dict exists $grid_watts $driver]} {
            dict set grid_watts $driver $driver_watts
        }
        dict set grid_watts $driver [expr {[dict get $grid_watts $driver] - $net_watts}]
        set share [expr {$net_watts / [llength $sinks]}]
        dict for {name watts} [cell_power $sinks] {
            if {![dict exists $grid_watts $name]} {
                dict set grid_watts $name [lindex $watts 3]
            }
            dict set grid_watts $name [expr {[dict get $grid_watts $name] + $share}]
        }
        incr spread_nets
        incr spread_sinks [llength $sinks]
    }
}
if {$spread_nets > 0} {
    puts "clock nets shared among their sinks for the grid: $spread_nets, $spread_sinks sinks"
}

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------

# The kit's LEF has no resistance, so the grid solver gets the estimate's
# values per square at each layer's minimum width, and per cut for vias
set layer_rc [dict create M8 $m8_resistance M9 $m9_resistance]
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
        if {![dict exists $layer_rc $layer]} {
            dict set layer_rc $layer $value
        }
    }
}
close $channel
dict for {name value} $layer_rc {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        fail "no layer $name for its resistance"
    }
    if {[$layer getType] eq "ROUTING"} {
        $layer setResistance [expr {$value * 1e3 * [$layer getWidth] / double($dbu)}]
    } else {
        $layer setResistance [expr {$value * 1e3}]
    }
}

# Supply voltages and the power of each cell that the grid sees otherwise
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}
set db_names [dict create]
foreach inst [$block getInsts] {
    dict set db_names [string map {\\ {}} [$inst getName]] [$inst getName]
}
dict for {name watts} $grid_watts {
    set_pdnsim_inst_power -inst [dict get $db_names $name] -power $watts
}

# Worst drop of a net from the solver's voltage of each instance pin
proc worst_drop {file ground} {
    global supply_volts
    set channel [open $file]
    gets $channel header
    set worst -1.0
    set where ""
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 6} {
            continue
        }
        lassign $fields inst - - x y volts
        set drop [expr {$ground ? $volts : $supply_volts - $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst ($x, $y)"
        }
    }
    close $channel
    if {$worst < 0} {
        fail "no voltages in $file"
    }
    return [list $worst $where]
}

# Solve each supply net
set drops [dict create]
foreach name $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no supply net $name"
    }
    set file $output_dir/[file rootname [file tail $report]].$name.voltage.csv
    file delete -force $file
    analyze_power_grid -net $name -voltage_file $file
    if {![file exists $file]} {
        fail "no voltages written for $name"
    }
    dict set drops $name [worst_drop $file [expr {[$net getSigType] eq "GROUND"}]]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc mw {watts} {
    format %.3f [expr {$watts * 1e3}]
}

# Summary table
set lines {}
lappend lines "Workload power and static IR drop, TT, $supply_volts V"
lappend lines ""
lappend lines [format "%-18s %s" Database $database]
lappend lines [format "%-18s %.0f um2" "Core area" $core_area]
lappend lines [format "%-18s %s" Parasitics $parasitics]
lappend lines [format "%-18s %s, scope %s, %.3f ns" Activity $activity $activity_scope $run_ns]
lappend lines [format "%-18s %d of %d state pins, %d of %d net drivers by name" Annotated \
    $state_found $state_pins $nets_found $drivers]
lappend lines ""
lappend lines [format "%-18s %10s" Power mW]
lappend lines [format "%-18s %10s" Internal [mw $internal]]
lappend lines [format "%-18s %10s" Switching [mw $switching]]
lappend lines [format "%-18s %10s" Leakage [mw $leakage]]
lappend lines [format "%-18s %10s   %d SRAMs at %.1f mW" "SRAM allowance" [mw $added] [llength $macros] $sram_added_mw]
lappend lines [format "%-18s %10s" Total [mw $total]]
lappend lines [format "%-18s %10s" Clock [mw $clock_total]]
lappend lines [format "%-18s %10s" SRAMs [mw $sram_total]]
lappend lines [format "%-18s %10.1f   mW/mm2 of core" Density [expr {$total * 1e9 / $core_area}]]
lappend lines ""
lappend lines [format "%-18s %10s %8s %8s   %s" "IR drop" mV % "limit %" "worst at"]
dict for {name drop} $drops {
    lassign $drop volts where
    lappend lines [format "%-18s %10.2f %8.3f %8.1f   %s" $name [expr {$volts * 1e3}] \
        [expr {100.0 * $volts / $supply_volts}] $ir_limit_pct $where]
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
