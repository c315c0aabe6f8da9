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
