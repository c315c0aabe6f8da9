name,figure,value
zdec_engine,bench_cycles,16819
zdec_engine,bench_decoded_bytes_per_cycle,19.807
zdec_engine,bench_engine_width_bytes,8
zdec_engine,bench_match_read_cycles,7
zdec_engine,bench_table_fill_cycles,262
zdec_engine,cell_area_um2,16843.5
zdec_engine,core_area_um2,59685.5
zdec_engine,die_area_um2,60750
zdec_engine,excepted_endpoints,0
zdec_engine,exceptions,2
zdec_engine,hold_slack_ns,0.007254
zdec_engine,period_ns,0.833
zdec_engine,power_mw,145.608
zdec_engine,setup_slack_ns,0.017684
zdec_engine,synth_cells,97615
zdec_engine,timed_endpoints,81176
zdec_engine,wire_length_um,1.04275e+06
