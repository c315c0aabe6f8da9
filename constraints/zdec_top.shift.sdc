# CLOCKS
# Times in ps and loads in fF, the units of the libraries.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_transition 20 [get_clocks clk]

create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]
set_clock_transition 20 [get_clocks reg_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The bank macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# PORT ELECTRICAL
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival of the port registers, which the SoC's tree
# is balanced to.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Functional ports
# In shift every port gets 1.0 ns outside the die.
set core_inputs [get_ports {axi_* desc_* cpl_*} -filter "direction == input"]
set core_outputs [get_ports {axi_* desc_* cpl_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 1000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 1000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$reg_outside -max 1000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 1000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan enable, timed to the scan flops and clock gates of both clocks
set_input_delay {*}$core_outside -max 1000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 1000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]

# Scan, chains 0 to 16 on clk and chain 17 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 1000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 1000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max 1000 [get_ports {scan_in[17]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$reg_outside -max 1000 [get_ports {scan_out[17]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[17]}]

# ASYNCHRONOUS INPUTS
# Both resets are asynchronous at the pins and enter two-flop synchronizers, so they keep
# a one-period bound and no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK CROSSINGS
# The register request crosses by a four-phase handshake with address and data held
# stable while it is up. Paths between the clocks keep a bound of one shift period and no
# hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
