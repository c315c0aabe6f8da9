source [file dirname [info script]]/setup.tcl
load_clocked_stage 6_eco

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# CHECKS
# Counts for the flow's gate in CI, one "name value" line each.
set checks [open $results/6_final_checks.rpt w]

# A count that the layout tool's hook does not give stays at -1, which the gate fails.
set router_violations -1
set wiring_faults -1
run_hook final
puts $checks "router_violations $router_violations"
puts $checks "wiring_faults $wiring_faults"

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts $checks "unrouted_nets $unrouted"

foreach supply {VDD VSS} {
    set faults [catch {check_power_grid -net $supply -error_file $results/6_final_grid_$supply.rpt}]
    puts $checks "supply_faults_$supply $faults"
}
close $checks

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
# The port budgets count from the register nearest the mean clock arrival, which is chosen
# when the constraints are read. Read on placement estimates, they chose on route-7's top a
# register whose extracted clock came 17 ps after that of the register sign-off chose, and
# the report's worst input path read -15.5 ps. They are read again on the extracted wires,
# as sign-off reads them.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
free_scan_enable

# REPORTS
report_worst_slack -max > $results/6_final_slack.rpt
report_tns >> $results/6_final_slack.rpt
report_worst_slack -min >> $results/6_final_slack.rpt
report_checks -path_delay max -format full_clock_expanded >> $results/6_final_slack.rpt
report_checks -path_delay min -format full_clock_expanded >> $results/6_final_slack.rpt
report_clock_skew >> $results/6_final_slack.rpt
report_design_area >> $results/6_final_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/6_final_slack.rpt
check_setup -unconstrained_endpoints -verbose > $results/6_final_unconstrained.rpt

# HAND-OFF CONSTRAINTS
# The committed mode constraints go out as they are, since the flow's own timing frees
# scan_en.
foreach mode {func shift} {
    file copy -force constraints/$design.$mode.sdc $results/6_final.$mode.sdc
}
save_stage 6_final
