rtl/dcc_pkg.sv
models/ICGx1_ASAP7_75t_L.v
rtl/clock_gate.v
rtl/sram_256x256.v
models/fakeram7_256x256.v
rtl/line_match.v
rtl/cancel_list.v
rtl/block_column.v
rtl/tracker_blocks.v
rtl/header_order.v
rtl/header_buffer.v
rtl/order_tracker.v
tb/unit/order_tracker_tb.sv
