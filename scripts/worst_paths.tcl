# ============================================================================
# worst_paths.tcl: worst path of each timing group after sign-off
# ============================================================================

namespace eval ::worst {}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# One line per startpoint and endpoint rule. A rule gives the kinds of object
# it takes, a regular expression and a clock (* for any). Startpoints match by
# instance or port name, endpoints by pin or port name. Kinds:
#   port      top-level port
#   register  flip-flop data pin (D) or output
#   scan      flip-flop scan data input (SI)
#   macro     pin of a fakeram7_64x256 (u_store.u_bank*.u_macro)
#   gate      enable of a clock gate (ENA)
#   enable    scan enable pin (SE) of a flip-flop or a clock gate
# The word any stands for port, register, macro and gate, so the functional
# groups leave out the scan chain, which is timed in func mode too.
#
# The ACS loop of each array is the recursion over its state registers:
# metric and valid, updated together, and g_hold.held_metric and
# g_hold.held_valid, which keep the low half for one cycle at 32 units. The
# branch metric registers and the candidate registers of u_backward
# (best_metric, best_valid, base_metric) are outside the loop. The branch
# metric group takes every register of the array's branch metric unit (llr0,
# llr1, llr_sum, difference_high, mask, source_half, and second_cycle at 32
# units) into the same state registers.
#
# Instance names may carry the u_ifec. prefix of the 64-unit level.
set ::worst::state {(metric|valid|g_hold\.held_metric|g_hold\.held_valid)\[\d+\](\$[^/]*)?}
set ::worst::top   {(u_ifec\.)?}
set ::worst::bank  {u_store\.u_bank[01]_(low|high)\.u_macro}

set ::worst::func_terms [string map [list STATE $::worst::state BANK $::worst::bank TOP $::worst::top] {
    {forward ACS loop}         register         {^TOPu_forward\.STATE$}          clk   register              {^TOPu_forward\.STATE/D$}                        clk
    {backward ACS loop}        register         {^TOPu_backward\.STATE$}         clk   register              {^TOPu_backward\.STATE/D$}                       clk
    {forward branch metrics}   register         {^TOPu_forward_branch\.[^/]+$}   clk   register              {^TOPu_forward\.STATE/D$}                        clk
    {backward branch metrics}  register         {^TOPu_backward_branch\.[^/]+$}  clk   register              {^TOPu_backward\.STATE/D$}                       clk
    {SRAM write}               any              {}                               *     macro                 {^TOPBANK/(addr_in|ce_in|we_in|wd_in)(\[\d+\])?$} clk
    {SRAM read}                macro            {^TOPBANK$}                      clk   any                   {}                                               *
    {combine}                  any              {}                               *     register              {^TOPu_combine\.[^/]+/D$}                        clk
    {input stream ports}       port             {^in_}                           clk   any                   {}                                               *
    {output stream ports}      any              {}                               *     port                  {^out_}                                          clk
    {AXI ports}                port             {^axi_}                          aclk  any                   {}                                               *
    {AXI ports}                any              {}                               *     port                  {^axi_}                                          aclk
    {clk to aclk}              {register macro} {}                               clk   {register macro gate} {}                                               aclk
    {aclk to clk}              {register macro} {}                               aclk  {register macro gate} {}                                               clk
}]

set ::worst::shift_terms {
    {all paths}            any              {}                      *     {port register macro gate scan enable} {}                           *
}

# Where the shift constraints time the scan enable (WORST_PATHS_SCAN_ENABLE
# set), its pins are a group of their own at both corners, setup and hold
set ::worst::enable_terms {
    {scan enable}          port             {^scan_en$}             *     enable                {}                                            *
}
set ::worst::shift_enable_terms [concat $::worst::shift_terms $::worst::enable_terms]

# Mode, corner, side and terms of each session
if {[info exists ::env(WORST_PATHS_SCAN_ENABLE)] && $::env(WORST_PATHS_SCAN_ENABLE) ne ""} {
    set ::worst::sessions {
        {func  SS max func_terms}
        {func  FF min func_terms}
        {shift FF min shift_enable_terms}
        {shift SS min enable_terms}
        {shift SS max enable_terms}
        {shift FF max enable_terms}
    }
} else {
    set ::worst::sessions {
        {func  SS max func_terms}
        {func  FF min func_terms}
        {shift FF min shift_terms}
    }
}

# A re-reported slack may differ from the sign-off figure by this much
set ::worst::tolerance 0.5

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------

proc ::worst::setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "environment variable $name is not set" }
    return $default
}

proc ::worst::lines {file} {
    if {![file isfile $file]} { error "$file: no such file" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[string index $text end] ne "\n"} { error "$file: last line is cut off" }
    split [string range $text 0 end-1] \n
}

# Instance part of a netlist pin name
proc ::worst::owner {pin} { string range $pin 0 [string last / $pin]-1 }

proc ::worst::check_label {mode corner side} {
    set label "[expr {$side eq "max" ? "setup" : "hold"}] $corner"
    expr {$mode eq "func" ? $label : "$mode $label"}
}

# ----------------------------------------------------------------------------
# Sign-off script and facts
# ----------------------------------------------------------------------------

# The settings of a sign-off timing script, with its recorded paths moved
# onto the given sign-off folder and project root.
proc ::worst::read_settings {folder mode corner signoff root} {
    set reader [interp create -safe]
    $reader eval { namespace eval ::so {} }
    foreach line [lines $folder/sta.tcl] {
        if {[regexp {^set ::so::\w+ } $line]} { $reader eval $line }
    }
    set settings {}
    foreach name {here odb libs spef sdc vars root helper held_back} {
        if {![$reader eval [list info exists ::so::$name]]} { error "$folder/sta.tcl: no setting ::so::$name" }
        dict set settings $name [$reader eval [list set ::so::$name]]
    }
    interp delete $reader

    # The commands that sign-off holds back are not run at all there
    if {[llength [dict get $settings held_back]]} {
        error "$folder/sta.tcl holds back [dict get $settings held_back], which this report does not replay"
    }

    set here [dict get $settings here]
    if {[lrange [file split $here] end-2 end] ne [list timing $mode $corner]} {
        error "$folder/sta.tcl: recorded folder $here is not timing/$mode/$corner"
    }
    set old_signoff [file dirname [file dirname [file dirname $here]]]
    set old_build [file dirname [file dirname $old_signoff]]
    set moves [list $old_signoff $signoff [dict get $settings root] $root]

    foreach name {odb spef helper} { dict set settings $name [move_path [dict get $settings $name] $moves $old_build] }
    foreach name {libs sdc} {
        dict set settings $name [lmap path [dict get $settings $name] { move_path $path $moves $old_build }]
    }
    dict set settings root $root
    foreach path [concat [dict get $settings libs] [dict get $settings sdc] \
                      [dict get $settings odb] [dict get $settings spef] [dict get $settings helper]] {
        if {$path ne "" && ![file isfile $path]} { error "$path: no such file" }
    }
    return $settings
}

proc ::worst::move_path {path moves old_build} {
    foreach {from to} $moves {
        if {$path eq $from || [string first $from/ $path] == 0} {
            return $to[string range $path [string length $from] end]
        }
    }
    if {[string first $old_build/ $path] == 0} { error "$path lies in the recorded build but not in its sign-off folder" }
    return $path
}

# Slack rows of one side, register and sink rows and input ports of sta.tsv.
# Every line must be a known record, and the file must close with 'end'.
proc ::worst::read_facts {file side} {
    set known {call cell cell_arc clock derived diode end included loaded macro_pin nearest no_view origin
               pad pin_latency port reference register sdc sink slack unannotated warning width worst}
    set facts [dict create rows {} macro {} register {} clocks {} inputs {} worst {}]
    set number 0
    set ended 0
    foreach line [lines $file] {
        incr number
        set fields [split $line \t]
        set type [lindex $fields 0]
        set count [llength $fields]
        if {$ended} { error "$file:$number: record after the end record" }
        if {$type ni $known} { error "$file:$number: unknown record '[string range $line 0 60]'" }
        switch -- $type {
            slack {
                lassign $fields - row_side role port slack endpoint startpoint
                if {$count != 7 || $row_side ni {max min} || $port ni {0 1} || ![string is double -strict $slack]
                    || $role eq "" || $endpoint eq "" || $startpoint eq ""} {
                    error "$file:$number: cannot read slack row '$line'"
                }
                if {$row_side eq $side} { dict lappend facts rows [list [expr {$slack * 1000.0}] $endpoint $startpoint] }
            }
            register {
                lassign $fields - pin on_macro
                if {$count != 8 || $on_macro ni {0 1} || [string first / $pin] < 0} {
                    error "$file:$number: cannot read register row '$line'"
                }
                dict set facts [expr {$on_macro ? "macro" : "register"}] [owner $pin] 1
            }
            sink {
                lassign $fields - clock pin latency
                if {$count != 4 || ![string is double -strict $latency] || [string first / $pin] < 0} {
                    error "$file:$number: cannot read sink row '$line'"
                }
                set instance [owner $pin]
                set clocks [expr {[dict exists $facts clocks $instance] ? [dict get $facts clocks $instance] : {}}]
                dict set facts clocks $instance [lsort -unique [concat $clocks [list $clock]]]
            }
            port {
                lassign $fields - name direction
                if {$count < 6 || $direction ni {input output inout tristate bidirect}} {
                    error "$file:$number: cannot read port row '$line'"
                }
                if {$direction eq "input"} { dict set facts inputs $name 1 }
            }
            worst {
                lassign $fields - row_side slack
                if {$count != 3 || $row_side ni {max min} || ![string is double -strict $slack]} {
                    error "$file:$number: cannot read worst row '$line'"
                }
                if {$row_side eq $side} { dict set facts worst [expr {$slack * 1000.0}] }
            }
            end {
                if {$count != 1} { error "$file:$number: cannot read end row '$line'" }
                set ended 1
            }
        }
    }
    if {!$ended} { error "$file: no end record, so the file is incomplete" }
    if {![llength [dict get $facts rows]]} { error "$file: no $side slack rows" }
    if {[dict get $facts worst] eq ""} { error "$file: no worst $side row" }

    # Cross-check of the rows against the file's own worst slack
    set lowest [tcl::mathfunc::min {*}[lmap row [dict get $facts rows] { lindex $row 0 }]]
    if {abs($lowest - [dict get $facts worst]) > 0.001} {
        error "$file: worst $side slack [dict get $facts worst] ps but rows reach $lowest ps"
    }
    return $facts
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Same order as the sign-off script: libraries, database, parasitics, SDC
# from the project root with the session's variables, then propagated clocks,
# on-chip variation and the parasitics once more.
proc ::worst::load_design {settings} {
    suppress_message STA 1212
    foreach library [dict get $settings libs] { read_liberty $library }
    read_db [dict get $settings odb]
    read_parasitics [dict get $settings spef]

    set ::clock_tree_built 1
    uplevel #0 [list source [dict get $settings helper]]

    # Sign-off drops clock latencies on pins, which only steer the tree
    # builder, and loads on supply ports, which crash the timer.
    rename ::sta::set_clock_latency_cmd ::sta::worst_clock_latency_cmd
    proc ::sta::set_clock_latency_cmd {clock pin args} {
        if {$pin eq "NULL"} { worst_clock_latency_cmd $clock $pin {*}$args }
    }
    foreach command {set_port_ext_pin_cap set_port_ext_wire_cap} {
        rename ::sta::$command ::sta::worst_$command
        proc ::sta::$command {port args} [format {
            if {[port_direction $port] ni {power ground}} { worst_%s $port {*}$args }
        } $command]
    }

    foreach {name value} [dict get $settings vars] {
        set ::$name $value
        set ::env($name) $value
    }
    set here [pwd]
    cd [dict get $settings root]
    foreach file [dict get $settings sdc] { uplevel #0 [list source $file] }
    cd $here

    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_parasitics [dict get $settings spef]
    set_cmd_units -time ps -capacitance fF -resistance kohm
}

proc ::worst::read_parasitics {spef} {
    if {$spef eq ""} return
    set header [open $spef]
    set divider ""
    while {[gets $header line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $header
    if {$divider eq ""} { error "$spef: no DIVIDER line" }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

proc ::worst::clock_of {instance} {
    variable facts
    variable clock_cache
    if {[dict exists $facts clocks $instance]} { return [dict get $facts clocks $instance] }
    if {![info exists clock_cache($instance)]} {
        set cell [get_cells -quiet $instance]
        if {[llength $cell] != 1} { error "instance $instance is not in the database" }
        set found {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            foreach clock [get_property $pin clocks] { lappend found [get_name $clock] }
        }
        set clock_cache($instance) [lsort -unique $found]
    }
    return $clock_cache($instance)
}

# {kind name clock} of a startpoint (instance or port) or an endpoint (pin or
# port). A port's clock is left empty and checked on the reported path.
proc ::worst::describe {pin side} {
    variable facts
    if {[string first / $pin] < 0} { return [list port $pin ""] }
    set instance [owner $pin]
    if {[dict exists $facts macro $instance]} {
        set kind macro
    } elseif {$side eq "end" && [string range $pin [string last / $pin]+1 end] eq "SE"} {
        set kind enable
    } elseif {[dict exists $facts register $instance]} {
        set kind [expr {$side eq "end" && [string range $pin [string last / $pin]+1 end] eq "SI" ? "scan" : "register"}]
    } elseif {$side eq "end"} {
        set kind gate
    } else {
        error "startpoint $pin is neither a port, a register nor a macro"
    }
    list $kind [expr {$side eq "start" ? $instance : $pin}] [clock_of $instance]
}

proc ::worst::matches {rule object} {
    lassign $rule kinds pattern wanted
    lassign $object kind name clock
    if {$kinds eq "any"} { set kinds {port register macro gate} }
    expr {$kind in $kinds && [regexp -- $pattern $name] && ($wanted eq "*" || $kind eq "port" || $clock eq $wanted)}
}

proc ::worst::open_rule {rule} {
    expr {[lindex $rule 0] eq "any" && [lindex $rule 1] eq "" && [lindex $rule 2] eq "*"}
}

# Database objects of every startpoint that a rule takes
proc ::worst::start_objects {rule} {
    variable facts
    set instances {}
    foreach kind {register macro} {
        foreach instance [dict keys [dict get $facts $kind]] {
            if {[matches $rule [list $kind $instance [clock_of $instance]]]} { lappend instances $instance }
        }
    }
    set ports [lmap port [dict keys [dict get $facts inputs]] {
        if {![matches $rule [list port $port ""]]} continue
        set port
    }]
    concat [objects cells $instances] [objects ports $ports]
}

proc ::worst::objects {type names} {
    if {![llength $names]} { return {} }
    set found [get_$type -quiet $names]
    if {[llength $found] != [llength $names]} { error "[llength $names] $type named, [llength $found] found" }
    return $found
}

proc ::worst::endpoint_object {pin} {
    objects [expr {[string first / $pin] < 0 ? "ports" : "pins"}] [list $pin]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Slack, ends, clocks and largest stages of the worst path that a search
# finds. A later search frees the path, so everything is read at once.
proc ::worst::worst_path {side arguments} {
    set best ""
    foreach end [sta::find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$best eq "" || [$end slack] < [$best slack]} { set best $end }
    }
    if {$best eq ""} { return {} }
    set points [lmap point [get_property $best points] { list [$point pin] [expr {[$point arrival] * 1e12}] }]
    set path [dict create \
        slack      [expr {[$best slack] * 1e12}] \
        startpoint [get_full_name [get_property $best startpoint]] \
        endpoint   [get_full_name [$best pin]] \
        launch     [get_name [get_property $best startpoint_clock]] \
        capture    [get_name [get_property $best endpoint_clock]]]
    dict set path stages [lrange [stages $points $side] 0 2]
    return $path
}

# The path of a sta.tsv row, found again from its startpoint to its endpoint
proc ::worst::path_of_row {side endpoint startpoint} {
    if {[string first / $startpoint] < 0} {
        set arguments [list -from [objects ports [list $startpoint]]]
    } else {
        set arguments [list -from [objects cells [list [owner $startpoint]]] -through [objects pins [list $startpoint]]]
    }
    worst_path $side [concat $arguments [list -to [endpoint_object $endpoint]]]
}

# Delay of every stage of the data path, from the launching clock pin on
proc ::worst::stages {points side} {
    set stages {}
    set previous ""
    foreach point $points {
        lassign $point pin arrival
        if {$previous eq ""} {
            if {![get_property $pin is_port]} {
                lappend stages [list [launch_delay $pin $arrival $side] cell [get_full_name [$pin instance]] \
                                    [get_property [$pin instance] ref_name]]
            }
        } elseif {![get_property $pin is_port] && [sta::pin_direction $pin] eq "output"} {
            lappend stages [list [expr {$arrival - $previous_arrival}] cell [get_full_name [$pin instance]] \
                                [get_property [$pin instance] ref_name]]
        } else {
            set net [get_nets -of_objects [expr {[get_property $pin is_port] ? $previous : $pin}]]
            if {[llength $net] != 1} { error "no net at [get_full_name $pin]" }
            lappend stages [list [expr {$arrival - $previous_arrival}] net [get_full_name $net]]
        }
        set previous $pin
        set previous_arrival $arrival
    }
    lsort -real -decreasing -index 0 $stages
}

# Clock to output of the launching element. Its clock pin is taken at the
# edge that gives the shortest delay that is not negative.
proc ::worst::launch_delay {pin arrival side} {
    set instance [$pin instance]
    set delay ""
    foreach clock_pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {![llength [get_property $clock_pin clocks]]} continue
        foreach edge {rise fall} {
            set launch [get_property $clock_pin arrival_${side}_$edge]
            if {![string is double -strict $launch]} continue
            set candidate [expr {$arrival - $launch}]
            if {$candidate >= 0 && ($delay eq "" || $candidate < $delay)} { set delay $candidate }
        }
    }
    if {$delay eq ""} { error "no launching clock arrival at [get_full_name $instance]" }
    return $delay
}

# ----------------------------------------------------------------------------
# Session: one mode and corner
# ----------------------------------------------------------------------------

proc ::worst::session {} {
    variable facts
    variable tolerance
    lassign [setting WORST_PATHS_SESSION] mode corner side terms_name
    set result [setting WORST_PATHS_RESULT]
    set signoff [file normalize [setting SIGNOFF_OUT]]
    set root [file normalize [setting ROOT .]]
    set folder [file join $signoff timing $mode $corner]
    set terms [set ::worst::$terms_name]
    set label [check_label $mode $corner $side]

    set settings [read_settings $folder $mode $corner $signoff $root]
    set facts [read_facts $folder/sta.tsv $side]
    puts "$label: [llength [dict get $facts rows]] endpoints in $folder/sta.tsv"

    load_design $settings

    # Startpoint and endpoint of every row
    set rows {}
    foreach row [dict get $facts rows] {
        lassign $row slack endpoint startpoint
        lappend rows [list $slack $endpoint $startpoint [describe $startpoint start] [describe $endpoint end]]
    }
    set rows [lsort -real -index 0 $rows]

    # Groups in the order of the terms
    set output {}
    set groups {}
    foreach {name - - - - - -} $terms { if {$name ni $groups} { lappend groups $name } }
    foreach group $groups {

        # Terms of the group
        set group_terms {}
        foreach {name start_kinds start_pattern start_clock end_kinds end_pattern end_clock} $terms {
            if {$name eq $group} {
                lappend group_terms [list [list $start_kinds $start_pattern $start_clock] [list $end_kinds $end_pattern $end_clock]]
            }
        }

        # Worst row of the group in sta.tsv
        set pick ""
        foreach row $rows {
            lassign $row slack endpoint startpoint start end
            foreach term $group_terms {
                if {[matches [lindex $term 0] $start] && [matches [lindex $term 1] $end]} { set pick $row; break }
            }
            if {$pick ne ""} break
        }

        set path {}
        set note ""
        if {$pick ne ""} {
            lassign $pick slack endpoint startpoint
            set path [path_of_row $side $endpoint $startpoint]
            if {![dict size $path]} { error "$label $group: no path from $startpoint to $endpoint" }
            if {abs([dict get $path slack] - $slack) > $tolerance} {
                error [format "%s %s: %s to %s has %.2f ps, sta.tsv %.2f ps" $label $group $startpoint $endpoint \
                           [dict get $path slack] $slack]
            }
            if {[dict get $path startpoint] ne $startpoint} {
                error "$label $group: path to $endpoint starts at [dict get $path startpoint], not $startpoint"
            }
        }

        # sta.tsv keeps only the worst path of each endpoint, so a group
        # that limits its startpoints can have a worse path hidden behind
        # another startpoint. Endpoints below the pick are searched again.
        foreach term $group_terms {
            lassign $term start_rule end_rule
            if {[open_rule $start_rule]} continue
            set limit [expr {[dict size $path] ? [dict get $path slack] - $tolerance : 1e30}]
            set hidden {}
            foreach row $rows {
                lassign $row slack endpoint startpoint start finish
                if {$slack >= $limit} break
                if {[matches $end_rule $finish] && ![matches $start_rule $start]} { lappend hidden $endpoint }
            }
            if {![llength $hidden]} continue
            set to [concat [objects pins [lsearch -all -inline -regexp $hidden /]] \
                        [objects ports [lsearch -all -inline -not -regexp $hidden /]]]
            set search [worst_path $side [list -from [start_objects $start_rule] -to $to]]
            if {[dict size $search] && [dict get $search slack] < $limit} {
                set path $search
                set note [list [lrange [lsearch -exact -inline -index 1 $rows [dict get $path endpoint]] 0 2] \
                              [lrange $pick 0 2]]
            }
        }
        if {![dict size $path]} { error "$label $group: no path in the group" }

        # Clocks of the reported path against the rules
        dict with path {}
        set agreed 0
        foreach term $group_terms {
            lassign $term start_rule end_rule
            if {[lindex $start_rule 2] in [list * $launch] && [lindex $end_rule 2] in [list * $capture]
                && [matches $start_rule [describe $startpoint start]] && [matches $end_rule [describe $endpoint end]]} {
                set agreed 1
            }
        }
        if {!$agreed} { error "$label $group: $startpoint ($launch) to $endpoint ($capture) is outside the group" }

        lappend output [list $label $group $startpoint $endpoint $slack $note $stages]
        puts [format "%-14s %-20s %8.1f ps  %s -> %s" $label $group $slack $startpoint $endpoint]
    }

    set channel [open $result w]
    foreach line $output { puts $channel $line }
    close $channel
}

# ----------------------------------------------------------------------------
# Report: all sessions and the table
# ----------------------------------------------------------------------------

proc ::worst::literal {text} { return "``$text``" }

proc ::worst::stage_text {stage} {
    lassign $stage delay type name master
    if {$type eq "net"} { return "net [literal $name] [format %.1f $delay]" }
    return "[literal $name] $master [format %.1f $delay]"
}

proc ::worst::write_table {file signoff rows} {
    set header {Check Group Startpoint Endpoint {Slack (ps)} {Largest stages (ps)}}
    set notes {}
    set cells {}
    foreach row $rows {
        lassign $row label group startpoint endpoint slack note stages
        set slack_text [format %.1f $slack]
        if {$note ne ""} {
            append slack_text " \[#\]_"
            lassign $note hidden pick
            set text [format "Found by a search from the group's startpoints. In sta.tsv the worst path to %s\nstarts at %s (%.1f ps)" \
                          [literal [lindex $hidden 1]] [literal [lindex $hidden 2]] [lindex $hidden 0]]
            if {[llength $pick]} {
                append text [format ", and the worst row of the group is %s to\n%s (%.1f ps)" \
                                 [literal [lindex $pick 2]] [literal [lindex $pick 1]] [lindex $pick 0]]
            }
            lappend notes "$text."
        }
        lappend cells [list $label $group [literal $startpoint] [literal $endpoint] $slack_text \
                           [join [lmap stage $stages { stage_text $stage }] ", "]]
    }

    set widths [lmap title $header { string length $title }]
    foreach line $cells {
        set column 0
        foreach cell [lrange $line 0 end-1] {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]

    set channel [open $file w]
    puts $channel "The worst path of each group in $signoff is given in the following table,"
    puts $channel "with the three largest stage delays of its data path.\n"
    puts $channel $rule
    foreach line [concat [list $header] [list rule] $cells [list rule]] {
        if {$line eq "rule"} { puts $channel $rule; continue }
        set text ""
        foreach cell [lrange $line 0 end-1] width [lrange $widths 0 end-1] { append text [format "%-*s  " $width $cell] }
        puts $channel [string trimright "$text[lindex $line end]"]
    }
    foreach note $notes { puts $channel "\n.. \[#\] [join [split $note \n] "\n   "]" }
    close $channel
}

proc ::worst::report {} {
    variable sessions
    set signoff_given [setting SIGNOFF_OUT]
    set signoff [file normalize $signoff_given]
    set root [file normalize [setting ROOT .]]
    set out [setting OUT]
    set threads [setting THREADS 4]
    set limit [setting TIMEOUT 1200]
    set openroad [lindex [auto_execok openroad] 0]
    if {$openroad eq ""} { error "openroad is not on the PATH" }
    if {![file isdirectory $signoff/timing]} { error "$signoff_given has no timing folder" }
    file delete -force $out

    # Inputs are read here first, so a bad one fails before any session
    foreach session $sessions {
        lassign $session mode corner side
        set folder [file join $signoff timing $mode $corner]
        read_settings $folder $mode $corner $signoff $root
        read_facts $folder/sta.tsv $side
    }

    # Sessions side by side, threads shared out
    set work [file join [setting TMPDIR /tmp] worst_paths.[pid]]
    file mkdir $work
    set share [expr {max(1, $threads / [llength $sessions])}]
    set spare [expr {max(0, $threads - $share * [llength $sessions])}]
    set ::env(SIGNOFF_OUT) $signoff
    set ::env(ROOT) $root
    variable running 0
    variable failed {}
    foreach session $sessions {
        lassign $session mode corner side
        set ::env(WORST_PATHS_SESSION) $session
        set ::env(WORST_PATHS_RESULT) $work/$mode-$corner-$side.result
        set log $work/$mode-$corner-$side.log
        set command [list timeout -k 30 $limit $openroad -no_init -exit -threads [expr {$share + $spare}] \
                         [file normalize [info script]] 2>@1]
        set channel [open |$command r]
        fconfigure $channel -blocking 0
        fileevent $channel readable [list ::worst::drain $channel [open $log w] $session $log]
        incr running
        set spare 0
    }
    while {$running > 0} { vwait ::worst::running }

    foreach {session log message} $failed {
        puts stderr "Error: session '[lrange $session 0 2]' failed ($message), log $log:"
        puts stderr [join [lrange [split [string trimright [read_all $log]] \n] end-15 end] \n]
    }
    if {[llength $failed]} { error "[expr {[llength $failed] / 3}] session(s) failed" }

    set rows {}
    foreach session $sessions {
        lassign $session mode corner side
        foreach line [lines $work/$mode-$corner-$side.result] { lappend rows $line }
    }
    write_table $out $signoff_given $rows
    file delete -force $work
    puts "wrote $out, [llength $rows] rows"
}

# Copies a session's output to its log and notes how it ended
proc ::worst::drain {channel log session file} {
    variable running
    variable failed
    puts -nonewline $log [read $channel]
    if {![eof $channel]} return
    fconfigure $channel -blocking 1
    if {[catch {close $channel} message]} { lappend failed $session $file $message }
    close $log
    incr running -1
}

proc ::worst::read_all {file} {
    if {![file exists $file]} { return "" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

if {[catch {
    if {[info exists ::env(WORST_PATHS_SESSION)]} { ::worst::session } else { ::worst::report }
} message]} {
    puts stderr "Error: $message"
    if {[info exists ::env(WORST_PATHS_SESSION)]} { puts stderr $::errorInfo }
    exit 1
}
