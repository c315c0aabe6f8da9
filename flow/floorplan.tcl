source [file dirname [info script]]/setup.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set level_dir [file dirname [info script]]/$::env(LEVEL)
source $level_dir/floorplan.tcl
source $level_dir/pins.tcl
source $level_dir/power.tcl

run_hook floorplan
save_stage 2_floorplan
