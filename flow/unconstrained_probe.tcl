source [file dirname [info script]]/setup.tcl

# UNCONSTRAINED ENDPOINTS, STEP BY STEP
# The final stage counts unconstrained endpoints after the flow has freed scan_en. This
# counts them on the final database under the committed functional constraints, then
# after each of the two steps of free_scan_enable, to show which step adds them.
read_views
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set report [open $results/unconstrained_probe.rpt w]
proc count_step {channel name} {
    set output $::results/unconstrained_probe_$name.txt
    file delete $output
    tee -file $output {check_setup -unconstrained_endpoints}
    set text [read [set input [open $output]]]
    close $input
    set count 0
    regexp {(\d+) unconstrained endpoint} $text -> count
    puts $channel "$name $count"
    puts "$name $count"
}
count_step $report committed_constraints
unset_case_analysis [get_ports scan_en]
count_step $report case_analysis_removed
set_max_delay 5000 -from [get_ports scan_en]
count_step $report max_delay_from_scan_en
close $report
