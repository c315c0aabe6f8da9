# CLOCK
# Times in ps and loads in fF, the units of the libraries.
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_transition 20 [get_clocks clk]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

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
# Every port has a register on both sides of the edge. The engine keeps 40% of the period
# inside, counted from the mean clock arrival of its registers, and the top gets the rest.
# The hold budget is the top edge register's shortest clock-to-output and wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 $engine_inputs
set_input_delay {*}$outside -min 25 $engine_inputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan enable
# Case analysis holds scan_en in this mode. It keeps shift mode's 1.0 ns budget, which
# the layout flow times when it frees the pin to build the enable tree.
set_input_delay {*}$outside -max 1000 [get_ports scan_en]
