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
# chains of equal length. SDFH drives only QN, so a chain inverts at every stage, which
# the shift test allows for. The argument pairs each clock port with its chain indexes.
proc stitch_chains {chains} {
    set block [ord::get_db_block]
    set by_clock {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [clock_source [$inst findITerm CLK]]
        dict lappend by_clock $clock $inst
    }
    set row_pitch [ord::microns_to_dbu 10.0]

    foreach {clock indexes} $chains {
        if {![dict exists $by_clock $clock]} {
            error "stitch: no scan flops on clock $clock"
        }
        set flops [dict get $by_clock $clock]
        set keyed {}
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set band [expr {$y / $row_pitch}]
            set along [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list $band $along $inst]
        }
        set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

        set count [llength $indexes]
        set total [llength $ordered]
        for {set chain 0} {$chain < $count} {incr chain} {
            set index [lindex $indexes $chain]
            set first [expr {$chain * $total / $count}]
            set last [expr {($chain + 1) * $total / $count - 1}]
            set previous [scan_in_net $block "scan_in\[$index\]" [lindex $ordered $first]]
            for {set position $first} {$position <= $last} {incr position} {
                set inst [lindex $ordered $position]
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
            }
            drive_scan_out $block "scan_out\[$index\]" $previous [lindex $ordered $last]
            puts "stitch: chain $index on $clock, [expr {$last - $first + 1}] flops"
        }
        dict unset by_clock $clock
    }
    dict for {clock flops} $by_clock {
        error "stitch: [llength $flops] scan flops on clock '$clock' belong to no chain"
    }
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

# The RTL ties each scan output low. The tie goes once no port is left on it, and the
# chain's last flop drives the port through a port buffer.
proc drive_scan_out {block name net last} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            set ties {}
            set others 0
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr others
                }
            }
            if {$others == 0} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect [port_buffer $block $net $last ${name}_buffer]
}
