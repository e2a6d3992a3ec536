rtl/dcc_pkg.sv
models/ICGx1_ASAP7_75t_L.v
rtl/clock_gate.v
rtl/regfile_128x64.v
tb/dcc_probe_pkg.sv
models/fakeregfile_128x64.v
rtl/lane_stations.v
rtl/snoop_match.v
rtl/block_table.v
rtl/intake_buffer.v
rtl/encode_queue.v
rtl/output_queue.v
rtl/commit_unit.v
rtl/dcc_slice.v
rtl/residual_width.v
rtl/pixel_context.v
rtl/beat_history.v
rtl/block_copy.v
rtl/delta_predictor.v
rtl/mode_select.v
rtl/bit_packer.v
rtl/encoder.v
tb/unit/tb_slice.sv
