source [file dirname [info script]]/setup.tcl
load_clocked_stage 5_cts

# GLOBAL ROUTE
# The routing layers stay as the floorplan set them. A level may keep part of each layer
# back from the global router, and give the setup repair below options of its own, in a
# file of its own.
set setup_repair_args {}
set level_settings [file dirname [info script]]/$::env(LEVEL)/route.tcl
if {[file exists $level_settings]} {
    source $level_settings
}
global_route -congestion_report_file $results/6_congestion.rpt -verbose
write_guides $results/6_route.guide

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap {*}$setup_repair_args
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
buffer_bare_inputs
detailed_placement
global_route -end_incremental -congestion_report_file $results/6_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max > $results/6_global_slack.rpt
report_tns >> $results/6_global_slack.rpt
report_worst_slack -min >> $results/6_global_slack.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to be empty.
check_antennas -report_file $results/6_antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $results/6_route_drc.rpt -drc_report_iter_step 4 -verbose 1
check_antennas -report_file $results/6_antenna.rpt

save_stage 6_route
