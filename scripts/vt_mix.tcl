#!/usr/bin/env tclsh
# =============================================================================
# vt_mix.tcl: threshold flavour shares of a netlist or DEF
# =============================================================================

set slvt_max 28
set rvt_min  30

if {[llength $argv] != 1} {
    puts stderr "usage: vt_mix.tcl NETLIST.v|LAYOUT.def"
    exit 2
}
set path [lindex $argv 0]
if {[catch {open $path r} stream]} {
    puts stderr "vt_mix: cannot read $path"
    exit 2
}
set text [read $stream]
close $stream

proc give_up {message} {
    puts stderr "vt_mix: $message"
    puts "vt_mix: FAIL (cannot count)"
    exit 2
}

# -----------------------------------------------------------------------------
# Instances
# -----------------------------------------------------------------------------

set masters {}

if {[string match *.def $path]} {
    set start [string first "\nCOMPONENTS " $text]
    set end   [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} {
        give_up "no COMPONENTS section in $path"
    }
    set section [string range $text $start+1 $end]
    set header  [string first ";" $section]
    if {![regexp {^COMPONENTS\s+(\d+)\s*$} [string range $section 0 $header-1] -> declared]} {
        give_up "unparsed COMPONENTS line in $path"
    }
    set section [string range $section $header+1 end]
    foreach statement [split $section ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} {
            give_up "unparsed component: [string range $statement 0 79]"
        }
        lappend masters $master
    }
    if {[llength $masters] != $declared} {
        give_up "[llength $masters] components read, $declared declared"
    }
} else {
    regsub -all {/\*.*?\*/} $text "" text
    regsub -all {//[^\n]*} $text "" text
    set keywords {module input output inout wire supply0 supply1 tri assign}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        regsub {^endmodule\s*} $statement "" statement
        if {$statement eq "" || [lindex [split $statement " \t\n("] 0] in $keywords} {
            continue
        }
        if {![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*\)\s*)?\(} $statement -> master]} {
            give_up "unparsed statement: [string range $statement 0 79]"
        }
        lappend masters $master
    }
    if {[llength $masters] == 0} {
        give_up "no instances in $path"
    }
}

# -----------------------------------------------------------------------------
# Count by flavour
# -----------------------------------------------------------------------------

array set count {R 0 L 0 SL 0}
set physical 0
set macros   0
set unknown  {}

foreach master $masters {
    if {[string match fakeram* $master]} {
        incr macros
    } elseif {![regexp {^(\w+?)_ASAP7_75t_(R|L|SL)$} $master -> function flavour]} {
        lappend unknown $master
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $function]} {
        incr physical
    } else {
        incr count($flavour)
    }
}
if {[llength $unknown] > 0} {
    give_up "[llength $unknown] instances of unknown masters: [lrange [lsort -unique $unknown] 0 4]"
}

set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
    give_up "no standard cells in $path"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "vt_mix: $path"
puts [format "  %-8s %8s %8s" flavour cells share]
foreach {flavour name} {R RVT L LVT SL SLVT} {
    set share($flavour) [expr {100.0 * $count($flavour) / $total}]
    puts [format "  %-8s %8d %7.1f%%" $name $count($flavour) $share($flavour)]
}
puts [format "  %-8s %8d" total $total]
puts "  excluded $physical tap, fill and decap cells and $macros macros"

set misses {}
if {100 * $count(SL) > $slvt_max * $total} {
    lappend misses [format "SLVT %.1f%% above %d%%" $share(SL) $slvt_max]
}
if {100 * $count(R) < $rvt_min * $total} {
    lappend misses [format "RVT %.1f%% below %d%%" $share(R) $rvt_min]
}
if {[llength $misses] > 0} {
    puts "vt_mix: FAIL ([join $misses {, }])"
    exit 1
}
puts [format "vt_mix: PASS (SLVT %.1f%% at most %d%%, RVT %.1f%% at least %d%%)" \
    $share(SL) $slvt_max $share(R) $rvt_min]
