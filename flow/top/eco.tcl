# HOLD PADDING AND ECO MARGINS
# The top's port paths count from a reference register with about 740 ps of clock latency
# at SS, and with no credit for the clock path that it shares with the port registers, the
# derates take about 90 ps of setup at SS and 70 ps of hold at FF from each of them. Hold
# repair on global routes padded them past what the extracted wires need: the read-data
# inputs kept over 50 ps of hold at FF, and 9 to 14 ps of setup at SS. Taking back the padding
# on paths under 30 ps of setup, and holding 15 ps of setup in hand in the repair rounds, hold
# repair included, leaves room for sign-off's own extraction, which reads the top's port
# paths up to 10 ps worse than the flow's.
set hold_trim_target 30.0                 ;# ps
set ::eco_setup_margin 15.0               ;# ps
set ::eco_hold_args {-setup_margin 15.0}

# OUTPUT BUDGETS
# The flow's timing credits an output path with the clock path that its register shares
# with the reference register of the port budget: 95 ps for axi_wr_awaddr[38], whose register
# shares all but the last two tree levels with it. Flat timing picks its reference register
# among both levels' registers and credits 27 ps there, and sign-off's top timing picks its
# own. With that credit alone the ECO stage left axi_wr_awaddr[38] at +48.5 ps on the flow's
# extraction and -12.8 ps in flat timing. The ECO stage therefore counts the core clock's
# output budgets 60 ps longer than the constraints do (375 ps for AXI, 290 ps for the
# descriptor and completion ports); the constraints themselves are unchanged.
set output_reserve 60.0                   ;# ps
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max [expr {375 + $output_reserve}] [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$outside -max [expr {290 + $output_reserve}] [get_ports {desc_ready cpl_valid cpl_data*}]
