# Repair of the routed design on extracted parasitics: each round repairs, routes the
# changed nets, extracts again, and is taken back if it made things worse.
repair_routed_timing -rounds 4 -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -extract_args [list -ext_model_file $::rules] -repair_args {-skip_pin_swap}
