# Repair of the routed design on extracted parasitics: each round repairs, routes the
# changed nets, extracts again, and is taken back if it made things worse. Hold repair
# mends only the ends under the margin: padding every end near it put 1,248 hold buffers
# into route-4's top, some on its late write-data enable tree.
repair_routed_timing -rounds 4 -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -hold_args [list -hold_missed_only {*}$::eco_hold_args] -extract_args [list -ext_model_file $::rules] -repair_args {-skip_pin_swap}
