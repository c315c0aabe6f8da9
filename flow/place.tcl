source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stitch.tcl
load_stage 3_scan

set density $::env(PLACE_DENSITY)

# TIMING-DRIVEN PLACEMENT
buffer_ports
run_hook place
global_placement -timing_driven -density $density

# SPARE CELLS
# Clusters of spare gates and one spare flop for metal-only changes later: one cluster on
# each point of a grid over the core, and in the engine one more in each unit that the
# planned window check changes. A cluster stands at the placed cell nearest to its point,
# so that it lands among the logic and not on a macro. Inputs are tied low and the gates
# are kept from repair. The flops stay free, because a flop that cannot be touched stops
# the tree builder. A spare flop is a scan flop on the chains like any other, and takes
# the ungated clock of the register nearest to it.
set spare_gates {NAND2x1 NOR2x1 INVx1 BUFx2 AO21x1 AO22x1}
if {$::env(LEVEL) eq "engine"} {
    set spare_grid 3                      ;# clusters along each side
    set spare_units {u_sequences.u_resolver u_sequences.u_core}
} else {
    set spare_grid 4
    set spare_units {}
}

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set cells {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE"} continue
    lappend cells $inst
    set clock [$inst findITerm CLK]
    if {[regexp {^(SDFH|DFFH)} [$master getName]] && [llength [[$clock getNet] getBTerms]] > 0} {
        lappend registers $inst
    }
}

proc nearest {insts x y} {
    set found ""
    set best 1e30
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set found $inst
        }
    }
    return $found
}

set points {}
for {set column 0} {$column < $spare_grid} {incr column} {
    for {set row 0} {$row < $spare_grid} {incr row} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $spare_grid}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_grid}]
        lappend points spare_${column}_${row} $x $y
    }
}
foreach unit $spare_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst $cells {
        if {[string match $unit.* [$inst getName]]} {
            lassign [$inst getLocation] inst_x inst_y
            set sum_x [expr {$sum_x + $inst_x}]
            set sum_y [expr {$sum_y + $inst_y}]
            incr count
        }
    }
    if {$count == 0} {
        error "place: no cells of $unit for its spare cells"
    }
    lappend points spare_[lindex [split $unit .] end] [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set spares 0
foreach {cluster x y} $points {
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${cluster}_tie]
    set low [odb::dbNet_create $block ${cluster}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]

    foreach gate $spare_gates {
        set inst [odb::dbInst_create $block [$db findMaster ${gate}_ASAP7_75t_R] ${cluster}_[string tolower $gate]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        $inst setDoNotTouch 1
        lappend members $inst
    }

    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] ${cluster}_flop]
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
    [$flop findITerm QN] connect [odb::dbNet_create $block ${cluster}_flop_out]
    [$flop findITerm CLK] connect [[[nearest $registers $x $y] findITerm CLK] getNet]
    lappend members $flop

    set location [[nearest $cells $x $y] getLocation]
    foreach inst $members {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    incr spares [expr {[llength $members] - 1}]
}
global_connect
puts "place: $spares spare cells in [expr {[llength $points] / 3}] clusters"

# SCAN CHAINS
# Stitched on the placement itself, so that each shift path is short.
stitch_chains $::env(SCAN_CHAINS)

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $results/4_place_slack.rpt
report_tns >> $results/4_place_slack.rpt
report_checks -path_delay max -sort_by_slack -fields {fanout cap} -format full_clock_expanded >> $results/4_place_slack.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $results/4_place_slack.rpt
report_design_area >> $results/4_place_slack.rpt
save_stage 4_place
