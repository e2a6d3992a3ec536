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
dcc_slice,cell_area_um2,7217.26
dcc_slice,core_area_um2,16699.3
dcc_slice,die_area_um2,17287.5
dcc_slice,excepted_endpoints,0
dcc_slice,exceptions,2
dcc_slice,hold_slack_ns,0.007797
dcc_slice,period_ns,0.709
dcc_slice,power_mw,70.3848
dcc_slice,setup_slack_ns,0.018542
dcc_slice,synth_cells,34627
dcc_slice,timed_endpoints,53064
dcc_slice,wire_length_um,432311
dcc_walker,bench_cycles_per_block,2.018
dcc_walker,bench_east_latency_max,6
dcc_walker,bench_east_latency_min,6
dcc_walker,bench_lanes,8
dcc_walker,bench_scattered_cycles_per_block,12.028
dcc_walker,bench_snoop_latency_max,4
dcc_walker,bench_snoop_latency_min,4
dcc_walker,bench_west_latency_max,6
dcc_walker,bench_west_latency_min,6
dcc_walker,cell_area_um2,17347.1
dcc_walker,core_area_um2,149852
dcc_walker,die_area_um2,151629
dcc_walker,east_latency_spread,0
dcc_walker,encode_rate,0.99108
dcc_walker,excepted_endpoints,332
dcc_walker,exceptions,8
dcc_walker,hold_slack_ns,0.003754
dcc_walker,max_delays_ns,0.709
dcc_walker,period_ns,0.709
dcc_walker,power_mw,354.763
dcc_walker,setup_slack_ns,0.026582
dcc_walker,snoop_latency_spread,0
dcc_walker,synth_cells,99927
dcc_walker,timed_endpoints,101278
dcc_walker,west_latency_spread,0
dcc_walker,wire_length_um,1.42085e+06
