source [file dirname [info script]]/setup.tcl

# VIEWS
# One corner per session, since a session with several corners gives every view the
# slow clock-to-output. The constraints leave out the driving cells, which would
# otherwise count into every arc. Delays come from the routed design's extraction.
set corner $::env(CORNER)
set ::abstract_view 1
read_views
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# The views carry scan_en's setup and hold, which the top's shift mode checks at the
# partitions' pins.
unset_case_analysis [get_ports scan_en]

file mkdir $results/abstract
write_timing_model -library_name ${design}_$corner $results/abstract/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/abstract/$design.lef
}
