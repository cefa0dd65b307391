# =============================================================================
# check_constraints.tcl: constraint, macro and supply checks after placement
# =============================================================================

set flow_config flow/config.tcl
if {[info exists ::env(FLOW_CONFIG)]} {
    set flow_config $::env(FLOW_CONFIG)
}
source $flow_config

if {[info exists ::env(SDC)]} {
    set sdc_file $::env(SDC)
}

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/$::env(STAGE).odb

set faults 0

# Constraints that match nothing
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        puts "FAIL sdc $line"
        incr faults
    }
}

# Unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [string trim [sta::redirect_string_end]]
if {$setup_messages ne ""} {
    puts "FAIL check_setup\n$setup_messages"
    incr faults
}

# Macros inside the core, on the grid and apart
set block    [ord::get_db_block]
set core     [$block getCoreArea]
set grid     [[$block getTech] getManufacturingGrid]
set macros   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {![string match *FIRM [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "LOCKED"} {
        puts "FAIL macro [$inst getName] is [$inst getPlacementStatus], not fixed"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro [$inst getName] lies outside the core"
        incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        puts "FAIL macro [$inst getName] is off the manufacturing grid"
        incr faults
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            incr faults
        }
    }
}
if {[llength $macros] != 4} {
    puts "FAIL [llength $macros] macros, 4 expected"
    incr faults
}

# Every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_supplies < 10} {
                puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    puts "FAIL $open_supplies supply pins unconnected"
    incr faults
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "FAIL grid $net $message"
        incr faults
    }
}

puts "constraint, macro and supply checks: $faults faults"
if {$faults} {
    exit 1
}
