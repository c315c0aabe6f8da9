# Router markers and wiring faults of the filled design, for the flow's gate.
detailed_route -check_only -output_drc $::results/6_final_drc.rpt
set ::router_violations 0
if {[file exists $::results/6_final_drc.rpt]} {
    set report [open $::results/6_final_drc.rpt]
    set ::router_violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set ::wiring_faults [check_wiring]
