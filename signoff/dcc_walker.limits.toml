kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk", "apb_pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["wc_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["rb_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[power.macro_mw]
fakeram7_2048x39 = 6.0
fakeram7_256x256 = 8.0

[[goal]]
figure = "encode_rate"
value = "16 / (bench_cycles_per_block * bench_lanes)"
min = 0.99

[[goal]]
figure = "bench_west_latency_max"
max = 7

[[goal]]
figure = "west_latency_spread"
value = "bench_west_latency_max - bench_west_latency_min"
max = 0

[[goal]]
figure = "bench_east_latency_max"
max = 7

[[goal]]
figure = "east_latency_spread"
value = "bench_east_latency_max - bench_east_latency_min"
max = 0

[[goal]]
figure = "bench_snoop_latency_max"
max = 4

[[goal]]
figure = "snoop_latency_spread"
value = "bench_snoop_latency_max - bench_snoop_latency_min"
max = 0

[[goal]]
figure = "die_area_um2"
max = 152000
