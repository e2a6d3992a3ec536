rtl/dcc_pkg.sv
tb/dcc_probe_pkg.sv
models/ICGx1_ASAP7_75t_L.v
models/fakeram7_2048x39.v
models/fakeram7_256x256.v
models/fakeregfile_128x64.v
rtl/apb_regs.v
rtl/apb_slave.v
rtl/beat_history.v
rtl/bit_packer.v
rtl/block_column.v
rtl/block_copy.v
rtl/block_table.v
rtl/cancel_list.v
rtl/clock_gate.v
rtl/commit_unit.v
rtl/dcc_slice.v
rtl/dcc_walker.v
rtl/delta_predictor.v
rtl/dirty_queue.v
rtl/east_stations.v
rtl/encode_queue.v
rtl/encoder.v
rtl/header_buffer.v
rtl/header_order.v
rtl/intake_buffer.v
rtl/lane_stations.v
rtl/line_match.v
rtl/mode_select.v
rtl/order_tracker.v
rtl/output_queue.v
rtl/pixel_context.v
rtl/regfile_128x64.v
rtl/reset_sync.v
rtl/residual_width.v
rtl/snoop_match.v
rtl/sram_2048x39.v
rtl/sram_256x256.v
rtl/sync_2ff.v
rtl/tracker_blocks.v
rtl/walk_sequencer.v
rtl/west_stations.v
tb/dcc_ref_pkg.sv
tb/dcc_bench_pkg.sv
tb/dcc_tb.sv
