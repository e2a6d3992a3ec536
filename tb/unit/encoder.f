rtl/dcc_pkg.sv
models/ICGx1_ASAP7_75t_L.v
rtl/clock_gate.v
rtl/residual_width.v
rtl/pixel_context.v
rtl/beat_history.v
rtl/block_copy.v
rtl/delta_predictor.v
rtl/mode_select.v
rtl/bit_packer.v
rtl/encoder.v
tb/unit/tb_encoder.sv
