# =============================================================================
# pin_slews.tcl: slew at every pin of a routed block, one corner
# =============================================================================

set flow_config flow/config.tcl
if {[info exists ::env(FLOW_CONFIG)]} {
    set flow_config $::env(FLOW_CONFIG)
}
source $flow_config

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set out   [need OUT]
set label [need LABEL]

# -----------------------------------------------------------------------------
# Inputs of the view
# -----------------------------------------------------------------------------

# Sign-off's view takes its database, libraries, parasitics, constraints and
# variables from the timing script that sign-off wrote, because sign-off
# times its own copies of some libraries and its own extraction
if {[info exists ::env(SIGNOFF_TIMING)] && $::env(SIGNOFF_TIMING) ne ""} {
    set script $::env(SIGNOFF_TIMING)/sta.tcl
    if {![file exists $script]} {
        error "no timing script in $::env(SIGNOFF_TIMING)"
    }
    set channel [open $script]
    set text [read $channel]
    close $channel
    set inputs [dict create]
    foreach key {odb libs spef sdc vars} {
        if {![regexp -line "^set ::so::$key (.*)\$" $text -> value]} {
            error "$script does not set ::so::$key"
        }
        dict set inputs $key [eval list $value]
    }
    set libs     [lindex [dict get $inputs libs] 0]
    set layout   [lindex [dict get $inputs odb] 0]
    set spef     [lindex [dict get $inputs spef] 0]
    set sdc_list [lindex [dict get $inputs sdc] 0]
    dict for {name value} [lindex [dict get $inputs vars] 0] {
        set ::$name $value
        set ::env($name) $value
    }
} else {
    set libs     $slow_libs
    set layout   [need LAYOUT]
    set spef     [need SPEF]
    set sdc_list [need SDC]
}

foreach file [concat $libs [list $layout $spef] $sdc_list] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

foreach lib $libs {
    read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $layout
}

# Constraints as after the clock tree, then the parasitics, since a load set
# in the SDC is timed wrongly until the SPEF is read again
set ::clock_tree_built 1
foreach sdc $sdc_list {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $spef

# -----------------------------------------------------------------------------
# Nets by class
# -----------------------------------------------------------------------------

proc all_of {iterator} {
    set found {}
    while {[$iterator has_next]} {
        lappend found [$iterator next]
    }
    $iterator finish
    return $found
}

# Output ports that a cell input reaches through a combinational arc
proc passed_to {pin} {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
        return {}
    }
    set port_name [[$pin liberty_port] bus_name]
    set outputs {}
    foreach arcs [$cell timing_arc_sets] {
        if {[$arcs from] eq "NULL" || [[$arcs from] bus_name] ne $port_name} {
            continue
        }
        if {[$arcs role] ne "combinational"} {
            continue
        }
        lappend outputs [[$arcs to] bus_name]
    }
    return [lsort -unique $outputs]
}

# Name of the net on a top-level port. The timer gives a port's pin no net,
# so the database is asked.
proc port_net_name {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $name"
    }
    return [[$bterm getNet] getName]
}

# Nets reached from a port. Buffers and inverters always pass the walk on;
# with any_arc, every combinational arc does (clock gates, muxes).
proc net_tree {port_name any_arc} {
    set queue [get_nets -quiet [port_net_name $port_name]]
    if {[llength $queue] == 0} {
        error "no net on port $port_name"
    }
    set nets [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $nets [sta::get_full_name $net]]} {
            continue
        }
        dict set nets [sta::get_full_name $net] 1
        foreach pin [all_of [$net pin_iterator]] {
            if {[$pin is_top_level_port] || ![$pin is_load]} {
                continue
            }
            set cell [[$pin instance] liberty_cell]
            if {$cell eq "NULL"} {
                continue
            }
            if {[$cell is_buffer] || [$cell is_inverter]} {
                set outputs [passed_to $pin]
            } elseif {$any_arc} {
                set outputs [passed_to $pin]
            } else {
                continue
            }
            foreach output $outputs {
                set driven [sta::find_pin "[sta::get_full_name [$pin instance]]/$output"]
                if {$driven ne "NULL" && $driven ne ""} {
                    lappend queue [$driven net]
                }
            }
        }
    }
    return $nets
}

# Clock sources come back as ports or pins, and only pins take get_full_name
set clock_nets [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[catch {get_full_name $source} name]} {
            set name [get_name $source]
        }
        set clock_nets [dict merge $clock_nets [net_tree $name 1]]
    }
}
set scan_enable_nets [net_tree scan_en 0]
if {[dict size $clock_nets] == 0} {
    error "no clock nets found"
}

# -----------------------------------------------------------------------------
# Slews
# -----------------------------------------------------------------------------

set rows {}
set pins [all_of [[sta::top_instance] pin_iterator]]
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        continue
    }
    lappend pins {*}[all_of [$instance pin_iterator]]
}
foreach pin $pins {
    if {[$pin is_pwr_gnd]} {
        continue
    }
    if {[$pin is_top_level_port]} {
        set net_name [port_net_name [sta::get_full_name $pin]]
    } else {
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        set net_name [sta::get_full_name $net]
    }
    if {[dict exists $clock_nets $net_name]} {
        set class clock
    } elseif {[dict exists $scan_enable_nets $net_name]} {
        set class scan_enable
    } else {
        set class signal
    }
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew $edge max])}]
        }
    }
    set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
    lappend rows [format "pin\t%s\t%s\t%s\t%.2f\t%d" [sta::get_full_name $pin] $class $net_name \
        [expr {$slew * 1e12}] $constant]
}

set channel [open $out w]
puts $channel [join [list view $label $layout $spef [join $sdc_list ,]] \t]
puts $channel [join $rows \n]
puts $channel "end\t[llength $rows]"
close $channel
puts "pin_slews: $label, [llength $rows] pins, [dict size $clock_nets] clock nets,\
[dict size $scan_enable_nets] scan enable nets, into $out"
