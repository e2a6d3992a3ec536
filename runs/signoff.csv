name,figure,value
dcc_slice,cell_area_um2,7726.39
dcc_slice,core_area_um2,16694.8
dcc_slice,die_area_um2,17341.3
dcc_slice,excepted_endpoints,0
dcc_slice,exceptions,2
dcc_slice,hold_slack_ns,0.006482
dcc_slice,period_ns,0.709
dcc_slice,setup_slack_ns,0.02789
dcc_slice,synth_cells,34682
dcc_slice,timed_endpoints,53064
dcc_slice,wire_length_um,378533
