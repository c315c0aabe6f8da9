source [file dirname [info script]]/setup.tcl

# VIEWS
# One corner per session, since a session with several corners gives every view the
# slow clock-to-output. The constraints leave out the driving cells, which would
# otherwise count into every arc.
set corner $::env(CORNER)
set ::abstract_view 1
read_views
read_db $results/4_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $results/abstract
write_timing_model -library_name ${design}_$corner $results/abstract/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/abstract/$design.lef
}
