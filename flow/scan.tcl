source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan

# Synchronizer stages stay out of the chains, so that shift never drives a crossing.
set unscanned {sync\w*\.stage[12]}

# SCAN FLOPS
# Every other flop becomes its muxed-scan twin with its enable on scan_en. The chains
# are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> drive flavour]} continue
    set name [$inst getName]
    if {[regexp $unscanned $name]} {
        incr kept
        continue
    }

    # Rebuild the instance on the scan cell under the same name and location.
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_cell [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst [odb::dbInst_create $block $scan_cell $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus $status
    incr swapped
}

global_connect
puts "scan: $swapped flops on scan cells, $kept synchronizer stages left plain"

run_hook scan
save_stage 3_scan
