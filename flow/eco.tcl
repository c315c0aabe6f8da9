source [file dirname [info script]]/setup.tcl
load_clocked_stage 6_route

# ECO ON THE ROUTED DESIGN
# The last setup and hold misses are repaired on the routed database, timed on extracted
# wires. Changes go in on the existing routes: only the nets that a change touches are
# routed again.
set rules $platform/rcx_patterns.rules
proc time_extracted {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::results/$name.spef
    read_spef $::results/$name.spef
}
time_extracted 6_eco_before
report_worst_slack -max > $results/6_eco_before.rpt
report_tns >> $results/6_eco_before.rpt
report_worst_slack -min >> $results/6_eco_before.rpt

# Ports that lost their buffer in an earlier repair get one again, and every port buffer
# is kept from the repairs that follow.
if {[llength [bare_ports]] > 0} {
    global_route -start_incremental
    buffer_bare_inputs
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/6_eco_drc.rpt -verbose 1
}
keep_port_buffers

# HOLD PADDING ON LATE PATHS
# Hold repair on estimated wires pads more than the extracted wires need, and some of the
# padding lies on paths that are short of setup: behind a port, whose budget counts from a
# reference register without credit for the clock path that the two share, each picosecond
# of hold padding at FF costs about two of setup at SS. A level may name a setup target: hold
# buffers on paths under it are taken out where hold through them keeps the floor without
# their delay (its delay at the fast corner, counted whole). One buffer of a chain goes in a
# round, and each round is routed and extracted before the next. Port buffers stay.
set hold_trim_target 0.0                  ;# ps; 0 leaves the padding as it is
set hold_trim_floor [expr {$::env(HOLD_MARGIN) + 2.0}]
# Margins of the repair rounds below, and options that the hold repair there gets.
set ::eco_setup_margin 5.0                ;# ps
set ::eco_hold_margin 8.0                 ;# ps
set ::eco_hold_args {}
set level_settings [file dirname [info script]]/$::env(LEVEL)/eco.tcl
if {[file exists $level_settings]} {
    source $level_settings
}

proc hold_chain {name} {
    # The chain of single-fanout hold buffers that holds the named one.
    set chain [list $name]
    foreach dir {up down} {
        set at $name
        while 1 {
            if {$dir eq "up"} {
                set net [get_nets -of_objects [get_pins $at/A]]
                set next [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
            } else {
                set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $at/Y]] -filter "direction == input"]
                if {[llength $loads] != 1} break
                set next [get_cells -quiet -of_objects $loads]
            }
            if {[llength $next] != 1} break
            set next_name [get_full_name $next]
            if {![string match hold* $next_name] || ![string match BUF* [get_property $next ref_name]]} break
            lappend chain $next_name
            set at $next_name
        }
    }
    return $chain
}

proc trim_hold_padding {setup_target hold_floor} {
    set block [ord::get_db_block]
    set taken 0
    for {set round 1} {$round <= 6} {incr round} {
        set candidates {}
        foreach inst [get_cells -quiet hold*] {
            set name [get_full_name $inst]
            if {![string match BUF* [get_property $inst ref_name]] || [[$block findInst $name] isDoNotTouch]} continue
            set y [get_pins $name/Y]
            set setup [get_property $y slack_max]
            if {$setup >= $setup_target} continue
            set edge [get_timing_edges -from [get_pins $name/A] -to $y]
            set delay [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
            if {[get_property $y slack_min] - $delay < $hold_floor} continue
            lappend candidates [list $name $setup]
        }
        set blocked [dict create]
        set picked {}
        foreach entry [lsort -real -index 1 $candidates] {
            set name [lindex $entry 0]
            if {[dict exists $blocked $name]} continue
            foreach member [hold_chain $name] {
                dict set blocked $member 1
            }
            lappend picked $name
        }
        puts "hold padding: round $round, [llength $candidates] buffers could go, [llength $picked] taken out"
        if {[llength $picked] == 0} break
        global_route -start_incremental
        # Without instances remove_buffers would take out every buffer; the list is not empty.
        remove_buffers [get_cells $picked]
        global_route -end_incremental
        detailed_route -output_drc $::results/6_eco_trim_drc.rpt -verbose 1
        time_extracted 6_eco_trim
        incr taken [llength $picked]
    }
    puts "hold padding: $taken hold buffers taken out"
}

if {$hold_trim_target > 0} {
    trim_hold_padding $hold_trim_target $hold_trim_floor
    report_worst_slack -max > $results/6_eco_trim.rpt
    report_tns >> $results/6_eco_trim.rpt
    report_worst_slack -min >> $results/6_eco_trim.rpt
}

# The repair rounds themselves come from the layout tool's hook; a round that loses slack
# or adds router markers is taken back there. Hold was repaired with its full margin at
# global route, but the extracted wires of the engine's SRAM data inputs read up to 5 ps
# less; the smaller margin set above restores what flat timing needs.
run_hook eco

# REPORTS
time_extracted 6_eco
report_worst_slack -max > $results/6_eco_slack.rpt
report_tns >> $results/6_eco_slack.rpt
report_worst_slack -min >> $results/6_eco_slack.rpt
report_checks -path_delay max -format full_clock_expanded >> $results/6_eco_slack.rpt
report_checks -path_delay min -format full_clock_expanded >> $results/6_eco_slack.rpt
puts "eco: [llength [bare_ports]] ports without a buffer"
save_stage 6_eco
