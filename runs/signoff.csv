name,figure,value
ldpc_engine,bench_bist_cycles,5560
ldpc_engine,bench_cycles_per_four_codewords,834
ldpc_engine,cell_area_um2,11607.6
ldpc_engine,core_area_um2,36743.5
ldpc_engine,die_area_um2,36960.9
ldpc_engine,excepted_endpoints,124
ldpc_engine,exceptions,24
ldpc_engine,hold_slack_ns,-0.046037
ldpc_engine,max_delays_ns,11
ldpc_engine,period_ns,1
ldpc_engine,power_mw,254.467
ldpc_engine,setup_slack_ns,-0.321626
ldpc_engine,synth_cells,74138
ldpc_engine,timed_endpoints,69420
ldpc_engine,wire_length_um,1.05215e+06
