# CLOCK
# Times in ps and loads in fF, the units of the libraries.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_transition 20 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34}]

# PORT ELECTRICAL
set engine_inputs [all_inputs -no_clocks]
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Shift ports get 1.0 ns outside the engine, the same as at the die's pins. scan_en is
# timed like the others, to every scan flop and clock gate.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 1000 $engine_inputs
set_input_delay {*}$outside -min 25 $engine_inputs
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
