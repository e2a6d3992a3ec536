name,figure,value
dcc_slice,bench_cycles_per_block,2.018
dcc_slice,bench_east_latency_max,6
dcc_slice,bench_east_latency_min,6
dcc_slice,bench_lanes,8
dcc_slice,bench_scattered_cycles_per_block,12.028
dcc_slice,bench_snoop_latency_max,4
dcc_slice,bench_snoop_latency_min,4
dcc_slice,bench_west_latency_max,6
dcc_slice,bench_west_latency_min,6
dcc_slice,cell_area_um2,7670.39
dcc_slice,core_area_um2,16718.7
dcc_slice,die_area_um2,17365.5
dcc_slice,excepted_endpoints,0
dcc_slice,exceptions,2
dcc_slice,hold_slack_ns,0.003473
dcc_slice,period_ns,0.709
dcc_slice,power_mw,70.5061
dcc_slice,setup_slack_ns,0.025935
dcc_slice,synth_cells,34832
dcc_slice,timed_endpoints,53064
dcc_slice,wire_length_um,377149
