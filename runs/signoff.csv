name,figure,value
zdec_engine,bench_cycles,16819
zdec_engine,bench_decoded_bytes_per_cycle,19.807
zdec_engine,bench_engine_width_bytes,8
zdec_engine,bench_match_read_cycles,7
zdec_engine,bench_table_fill_cycles,262
zdec_engine,cell_area_um2,16889.5
zdec_engine,core_area_um2,59685.5
zdec_engine,die_area_um2,60750
zdec_engine,excepted_endpoints,0
zdec_engine,exceptions,1
zdec_engine,hold_slack_ns,0.007899
zdec_engine,period_ns,0.833
zdec_engine,power_mw,145.388
zdec_engine,setup_slack_ns,0.011649
zdec_engine,synth_cells,97615
zdec_engine,timed_endpoints,100248
zdec_engine,wire_length_um,1.04071e+06
zdec_top,bench_cycles,16819
zdec_top,bench_decoded_bytes_per_cycle,19.807
zdec_top,bench_engine_width_bytes,8
zdec_top,bench_match_read_cycles,7
zdec_top,bench_table_fill_cycles,262
zdec_top,cell_area_um2,23523.8
zdec_top,core_area_um2,491910
zdec_top,die_area_um2,498026
zdec_top,excepted_endpoints,49348
zdec_top,exceptions,19
zdec_top,hold_slack_ns,0.008475
zdec_top,max_delays_ns,9.166
zdec_top,period_ns,0.833
zdec_top,power_mw,765.544
zdec_top,setup_slack_ns,0.00383
zdec_top,synth_cells,82145
zdec_top,throughput_per_width,2.47587
zdec_top,timed_endpoints,138792
zdec_top,wire_length_um,2.63833e+06
