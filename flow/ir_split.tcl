source [file dirname [info script]]/setup.tcl

# LAYOUT
set stage $::env(IR_STAGE)
load_clocked_stage $stage
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
}

# The platform gives M8 and M9 no resistance, which stops the analysis. Both take the
# 0.01 kohm per um that sign-off uses for them.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# SUPPLY
# The slow corner's supply by default. IR_SUPPLY gives another, such as the typical
# corner's 0.7 V at which sign-off analyses the drop.
set supply 0.63
if {[info exists ::env(IR_SUPPLY)]} {
    set supply $::env(IR_SUPPLY)
}
set_pdnsim_net_voltage -net VDD -voltage $supply

# CURRENTS
# Cells draw what the timer estimates from its own activity at the slow corner. Each SRAM
# draws the specification's figure for a macro accessed every cycle in place of the
# placeholder power of its Liberty view.
set macro_watts {
    fakeram7_256x256 0.004
    fakeram_256x128 0.0025
    fakeram_256x64 0.0015
    fakeram7_256x34 0.001
}

# At the top each engine draws, at its own supply pins, the total that its own run of this
# script reported, or ENGINE_MW where that is given, such as the engine's sign-off power.
if {[info exists ::env(ENGINE_MW)]} {
    dict set macro_watts zdec_engine [expr {$::env(ENGINE_MW) / 1000.0}]
} elseif {[info exists ::env(ENGINE_IR_REPORT)]} {
    set channel [open $::env(ENGINE_IR_REPORT)]
    set engine_report [read $channel]
    close $channel
    if {![regexp {Total power\s*:\s*(\S+) W} $engine_report -> engine_watts]} {
        error "no total power in $::env(ENGINE_IR_REPORT)"
    }
    dict set macro_watts zdec_engine $engine_watts
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
    }
}

# SOURCES
# The engine is fed over its own M6 supply pins, as the top feeds it. The top is fed at
# the bumps that sign-off's configuration lists, each on an M9 strap of its own net, and
# a bump feeds its strap over a 16 um pad. Sign-off takes each bump as a single point:
# IR_PAD=0 does the same.
set pad 16.0
if {[info exists ::env(IR_PAD)]} {
    set pad $::env(IR_PAD)
}
set stem [expr {[info exists ::env(IR_STEM)] ? $::env(IR_STEM) : "ir_split"}]

proc bump_points {file net} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "sources.$net" $text]
    if {$start < 0} {
        error "no sources.$net in $file"
    }
    set depth 0
    for {set end [string first "\[" $text $start]} {$end < [string length $text]} {incr end} {
        switch -- [string index $text $end] {
            "\[" { incr depth }
            "\]" { incr depth -1 }
        }
        if {$depth == 0} break
    }
    set points [regexp -all -inline {\[\s*"(M\d)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} [string range $text $start $end]]
    if {![llength $points]} {
        error "sources.$net in $file lists no point"
    }
    return [lmap {match layer x y} $points {list $layer $x $y}]
}

proc strap_under {net layer x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

set volts [dict create VDD $supply VSS 0.0]
if {[info exists ::env(IR_SOURCES)]} {
    foreach net {VDD VSS} {
        set points [bump_points $::env(IR_SOURCES) $net]
        set channel [open $results/${stem}_$net.vsrc w]
        foreach point $points {
            lassign $point layer x y
            if {![strap_under $net $layer $x $y]} {
                error "$net source at ($x, $y) is not on a $layer wire of $net"
            }
            puts $channel "$x,$y,$pad,[dict get $volts $net]"
        }
        close $channel
        puts "$net: [llength $points] bump points"
    }
}

# ANALYSIS
set report $results/$stem.rpt
file delete $report
foreach net {VDD VSS} {
    set command [list analyze_power_grid -net $net]
    if {[info exists ::env(IR_SOURCES)]} {
        lappend command -vsrc $results/${stem}_$net.vsrc
    }
    tee -file $report -append $command
}
