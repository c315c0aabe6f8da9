source [file dirname [info script]]/setup.tcl
load_stage 4_place

set block [ord::get_db_block]

# CLOCK WIRES
# The tree is routed on M4 to M6, and M5's resistance is well under the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which reaches the SRAMs well before
# the registers that they exchange data with. Each SRAM clock pin is taken off before the
# tree and gets a leaf buffer after it, a copy of the nearest register's leaf buffer on
# the same input net, so that it is clocked with that register. Joined to the leaf net
# itself, the SRAM came about 40 ps late with a slow edge.
#
# The engine's Huffman tables address each other from their own outputs within one cycle,
# so all eight take their leaf buffers from one tree net, that of the register nearest to
# the group's centre. Each on the net of its own nearest register, they arrived up to 49 ps
# apart, all of it lost on that loop. One buffer for all eight came 70 ps later, because
# the clock pins load it with 200 fF.
set shared_leaf {}
if {$::env(LEVEL) eq "engine"} {
    set shared_leaf {u_literals.g_copy*}
}

proc is_register {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDFH|DFFH)} [$master getName]]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set detached {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set registers [lmap iterm [$net getITerms] {
        if {![is_register $iterm]} continue
        set iterm
    }]
    if {[llength $registers] == 0} {
        puts "cts: [$inst getName] stays on [$net getName], which clocks no register"
        continue
    }
    $pin disconnect
    set group [$inst getName]
    foreach pattern $shared_leaf {
        if {[string match $pattern $group]} {
            set group $pattern
        }
    }
    dict lappend detached $group [list $pin $registers]
}
puts "cts: [dict size $detached] SRAM clock groups taken off the tree"

# TREE
set tree_options {}
run_hook cts_tree
clock_tree_synthesis -apply_ndr none {*}$tree_options

# SRAMS ONTO THE LEAVES
dict for {group members} $detached {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
        lassign $entry pin registers
        lassign [$pin getAvgXY] found x y
        lappend pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]

    set nearest ""
    set best 1e30
    foreach register $registers {
        lassign [[$register getInst] getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $register
        }
    }
    set leaf_net [$nearest getNet]
    set leaf [net_driver $leaf_net]
    set input [$leaf findITerm A]
    foreach pin $pins {
        if {$input eq "NULL"} {
            $pin connect $leaf_net
            continue
        }
        # Escaped brackets in the macro's name would leave backslashes in the new net's
        # name, which the extracted parasitics cannot carry.
        set name [string map {\\ {} / _ . _ [ _ ] _} [[$pin getInst] getName]]_clock
        set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $net
        $pin connect $net
        lassign [$pin getAvgXY] found x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
    }
}
global_connect
detailed_placement

# TIMING BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
free_scan_enable
estimate_parasitics -placement
run_hook cts

report_clock_skew > $results/5_cts_skew.rpt
report_clock_skew -hold >> $results/5_cts_skew.rpt

# REPAIR
# Setup repair may swap pins and rebuild cones of logic here. Kept to sizing and buffers,
# it left the one-stream table loop of the literal decoder 21 ps short; with the logic
# free it came within 3 ps. Registers keep their names, so equivalence is unaffected.
# Hold is repaired at both corners with a margin for the routed wires and for flat timing
# across the levels, which reads block hold a few picoseconds worse. Rebuilt logic can
# take a port's buffer with it: inputs left without one get a new buffer.
set setup_repair_args {}
set level_settings [file dirname [info script]]/$::env(LEVEL)/cts.tcl
if {[file exists $level_settings]} {
    source $level_settings
}
repair_design
repair_timing -setup {*}$setup_repair_args
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
buffer_bare_inputs
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $results/5_cts_slack.rpt
report_tns >> $results/5_cts_slack.rpt
report_worst_slack -min >> $results/5_cts_slack.rpt
report_checks -path_delay max -format full_clock_expanded >> $results/5_cts_slack.rpt
report_checks -path_delay min -format full_clock_expanded >> $results/5_cts_slack.rpt
report_design_area >> $results/5_cts_slack.rpt
save_stage 5_cts
