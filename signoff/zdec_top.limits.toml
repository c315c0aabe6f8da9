kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 4.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["desc_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "throughput_per_width"
value = "bench_decoded_bytes_per_cycle / bench_engine_width_bytes"
min = 2.5

[[goal]]
figure = "bench_match_read_cycles"
max = 8

[[goal]]
figure = "bench_table_fill_cycles"
max = 264
