# Clock port that reaches a pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The flops of one clock are ordered in a serpentine over the placement and cut into
# chains of equal length, so that each chain holds one horizontal stripe. SDFH drives only
# QN, so a chain inverts at every stage, which the shift test allows for. The argument
# pairs each clock port with its chain indexes.
proc stitch_chains {chains} {
    set block [ord::get_db_block]
    set by_clock {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [clock_source [$inst findITerm CLK]]
        dict lappend by_clock $clock $inst
    }

    # Port side of the die, west or east, from the first scan input.
    lassign [[$block findBTerm "scan_in\[[lindex $chains 1 0]\]"] getFirstPinLocation] found port_x port_y
    set die [$block getDieArea]
    set east [expr {$port_x > ([$die xMin] + [$die xMax]) / 2}]

    foreach {clock indexes} $chains {
        if {![dict exists $by_clock $clock]} {
            error "stitch: no scan flops on clock $clock"
        }
        set ordered [serpentine [dict get $by_clock $clock] [ord::microns_to_dbu 10.0] $east]

        set count [llength $indexes]
        set total [llength $ordered]
        for {set chain 0} {$chain < $count} {incr chain} {
            set index [lindex $indexes $chain]
            set first [expr {$chain * $total / $count}]
            set last [expr {($chain + 1) * $total / $count - 1}]
            set members [loop_order [lrange $ordered $first $last] $east]
            set previous [scan_in_net $block "scan_in\[$index\]" [lindex $members 0]]
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
            }
            drive_scan_out $block "scan_out\[$index\]" $previous [lindex $members end]
            puts "stitch: chain $index on $clock, [llength $members] flops"
        }
        dict unset by_clock $clock
    }
    dict for {clock flops} $by_clock {
        error "stitch: [llength $flops] scan flops on clock '$clock' belong to no chain"
    }
}

# Flops in bands of a given height from south to north, each band run from the port side
# out and the next one back.
proc serpentine {flops pitch east} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $pitch}]
        set along [expr {($band % 2) != $east ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# One chain's flops in an even number of bands about 10 um high over its own stripe, so
# that the chain starts and ends on the port side and both port paths stay short.
proc loop_order {flops east} {
    set low 1e30
    set high -1e30
    foreach inst $flops {
        set y [lindex [$inst getLocation] 1]
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    set bands [expr {2 * max(1, round(($high - $low) / double([ord::microns_to_dbu 20.0])))}]
    set pitch [expr {int(ceil(($high - $low + 1) / double($bands)))}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {($y - $low) / $pitch}]
        set along [expr {($band % 2) != $east ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# A scan input that drives nothing yet gets a port buffer of its own, placed at the
# chain's first flop; the flop gets the buffer's output.
proc scan_in_net {block name first} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    if {[llength [$net getITerms]] > 0} {
        return $net
    }
    return [port_buffer $block $net $first ${name}_buffer]
}

# Buffer from a net to a new net, placed at a given instance for legalization to move.
proc port_buffer {block net near name} {
    set cell [[ord::get_db] findMaster $::env(PORT_BUFFER)]
    regsub -all {[][]} $name {_} name
    set buffer [odb::dbInst_create $block $cell $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
    return $output
}

# The RTL ties each scan output low, and synthesis drives the port from a tie cell through
# a buffer. Once the port leaves that net, the cells that fed only the port are removed,
# so that the chain's port buffer is the port's one driver.
proc drive_scan_out {block name net last} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_drivers $old
    }
    $bterm connect [port_buffer $block $net $last ${name}_buffer]
}

# A net that nothing reads any more loses its driving buffer, inverter or tie cell, and
# the search goes on through that cell's input net. Other drivers are left as they are.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne "" && ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
        return
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_drivers $input
    }
}
