source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stitch.tcl
load_stage 3_scan

set density $::env(PLACE_DENSITY)

# TIMING-DRIVEN PLACEMENT
buffer_ports
run_hook place
global_placement -timing_driven -density $density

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
