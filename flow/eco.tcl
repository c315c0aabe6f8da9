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

# The repair rounds themselves come from the layout tool's hook; a round that loses slack
# or adds router markers is taken back there. Hold was repaired with its full margin at
# global route, but the extracted wires of the engine's SRAM data inputs read up to 5 ps
# less; a smaller margin here restores what flat timing needs.
set ::eco_setup_margin 5.0                ;# ps
set ::eco_hold_margin 8.0                 ;# ps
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
