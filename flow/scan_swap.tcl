# =============================================================================
# scan_swap.tcl: replace every flip-flop by its scan twin
# =============================================================================

# The work runs inside a proc so that the caller's variables are left alone.
proc scan_swap {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    # -------------------------------------------------------------------------
    # Scan enable
    # -------------------------------------------------------------------------

    set scan_en_port [$block findBTerm scan_en]
    if {$scan_en_port eq "NULL"} {
        error "scan_swap: the design has no port scan_en"
    }
    set scan_en_net [$scan_en_port getNet]
    if {$scan_en_net eq "NULL"} {
        set scan_en_net [odb::dbNet_create $block scan_en]
        $scan_en_port connect $scan_en_net
    }

    # -------------------------------------------------------------------------
    # Flip-flops and their twins
    # -------------------------------------------------------------------------

    # DFFHQNxN maps to SDFHxN of the same Vt suffix. DFFHQx4 has Q where
    # SDFHx4 has QN only, the flops with set or reset have no twin, and
    # falling-edge flops do not fit the chains, so all of these stop the run.
    set swaps      {}
    set no_twin    {}
    set scan_ready 0
    set gates      0
    set loose      {}
    set twins      [dict create]

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        if {[string match ICG* $name]} {
            incr gates
            if {[[$inst findITerm SE] getNet] ne $scan_en_net} {
                lappend loose [$inst getName]
            }
            continue
        }
        if {[string match SDF* $name]} {
            incr scan_ready
            continue
        }
        if {![dict exists $twins $name]} {
            set twin NULL
            if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
                set twin [$db findMaster "SDFHx${drive}_${suffix}"]
            }
            dict set twins $name $twin
        }
        set twin [dict get $twins $name]
        if {$twin eq "NULL"} {
            lappend no_twin "[$inst getName] ($name)"
        } else {
            lappend swaps [list $inst $twin]
        }
    }

    # A gate whose test enable is not scan_en can stop the clock of part of
    # a chain during shift.
    if {[llength $loose] > 0} {
        foreach gate [lrange $loose 0 19] {
            puts "scan_swap: clock gate $gate has SE off scan_en"
        }
        error "scan_swap: [llength $loose] of $gates clock gates have SE off scan_en"
    }

    if {[llength $no_twin] > 0} {
        foreach line [lrange $no_twin 0 19] {
            puts "scan_swap: no scan twin for $line"
        }
        error "scan_swap: [llength $no_twin] sequential cells have no scan twin"
    }

    # -------------------------------------------------------------------------
    # Replace
    # -------------------------------------------------------------------------

    # The pin lists differ, so dbInst swapMaster refuses these masters
    # (ODB-0045) and each flop is created anew under its own name and in the
    # region group of the old one. SI is tied to the flop's own QN until the
    # chains are stitched, which needs no tie cell and puts no extra load on
    # scan_en.
    set swapped [dict create]

    foreach pair $swaps {
        lassign $pair old twin
        set name       [$old getName]
        set old_master [[$old getMaster] getName]
        set origin     [$old getOrigin]
        set status     [$old getPlacementStatus]
        set orient     [$old getOrient]
        set group      [$old getGroup]
        set pins       {}
        foreach iterm [$old getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $old

        set new [odb::dbInst_create $block $twin $name]
        if {$status ne "NONE"} {
            $new setOrient $orient
            $new setOrigin {*}$origin
            $new setPlacementStatus $status
        }
        if {$group ne "NULL"} {
            $group addInst $new
        }
        foreach {pin net} $pins {
            [$new findITerm $pin] connect $net
        }

        set qn_net [[$new findITerm QN] getNet]
        if {$qn_net eq "NULL"} {
            set qn_net [odb::dbNet_create $block "${name}_scan_qn"]
            [$new findITerm QN] connect $qn_net
        }
        [$new findITerm SI] connect $qn_net
        [$new findITerm SE] connect $scan_en_net

        dict incr swapped "$old_master -> [$twin getName]"
    }

    # -------------------------------------------------------------------------
    # Summary
    # -------------------------------------------------------------------------

    dict for {kind count} $swapped {
        puts [format "scan_swap: %-46s %6d" $kind $count]
    }
    puts [format "scan_swap: %-46s %6d" "flops swapped" [llength $swaps]]
    puts [format "scan_swap: %-46s %6d" "clock gates on scan_en" $gates]
    if {$scan_ready > 0} {
        puts [format "scan_swap: %-46s %6d" "scan flops already in the netlist" $scan_ready]
    }
}

scan_swap
