# Repair of the routed design on extracted parasitics: each round repairs setup, routes
# the changed nets, extracts again, and is taken back if it made things worse. Hold is
# left as global route repaired it (flow/eco.tcl).
repair_routed_timing -rounds 4 -setup_margin $::eco_setup_margin -skip_hold \
    -extract_args [list -ext_model_file $::rules] -repair_args {-skip_pin_swap}
