tb/dcc_probe_pkg.sv
tb/dcc_ref_pkg.sv
tb/dcc_bench_pkg.sv
tb/dcc_tb.sv
