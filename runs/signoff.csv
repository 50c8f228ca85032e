name,figure,value
ldpc_decoder,bench_bist_cycles,5580
ldpc_decoder,bench_cycles_per_four_codewords,834
ldpc_decoder,cell_area_um2,3259.81
ldpc_decoder,core_area_um2,173692
ldpc_decoder,die_area_um2,174220
ldpc_decoder,excepted_endpoints,106
ldpc_decoder,exceptions,27
ldpc_decoder,hold_slack_ns,0.000687
ldpc_decoder,max_delays_ns,11
ldpc_decoder,period_ns,1
ldpc_decoder,power_mw,1024.59
ldpc_decoder,setup_slack_ns,0.059999
ldpc_decoder,synth_cells,13156
ldpc_decoder,timed_endpoints,33786
ldpc_decoder,wire_length_um,328043
ldpc_engine,bench_bist_cycles,5580
ldpc_engine,bench_cycles_per_four_codewords,834
ldpc_engine,cell_area_um2,11055.6
ldpc_engine,core_area_um2,36743.5
ldpc_engine,die_area_um2,36960.9
ldpc_engine,excepted_endpoints,124
ldpc_engine,exceptions,23
ldpc_engine,hold_slack_ns,0.004692
ldpc_engine,max_delays_ns,11
ldpc_engine,period_ns,1
ldpc_engine,power_mw,253.753
ldpc_engine,setup_slack_ns,0.016223
ldpc_engine,synth_cells,73564
ldpc_engine,timed_endpoints,73627
ldpc_engine,wire_length_um,886228
