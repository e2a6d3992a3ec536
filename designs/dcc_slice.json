{
 "top": "dcc_slice",
 "files": [
  "rtl/dcc_pkg.sv",
  "rtl/beat_history.v",
  "rtl/bit_packer.v",
  "rtl/block_copy.v",
  "rtl/block_table.v",
  "rtl/clock_gate.v",
  "rtl/commit_unit.v",
  "rtl/dcc_slice.v",
  "rtl/delta_predictor.v",
  "rtl/encode_queue.v",
  "rtl/encoder.v",
  "rtl/intake_buffer.v",
  "rtl/lane_stations.v",
  "rtl/mode_select.v",
  "rtl/output_queue.v",
  "rtl/pixel_context.v",
  "rtl/regfile_128x64.v",
  "rtl/residual_width.v",
  "rtl/snoop_match.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  }
 ],
 "reset": {
  "port": "rst",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "dcc_tb",
  "files": [
   "rtl/apb_regs.v",
   "rtl/apb_slave.v",
   "rtl/block_column.v",
   "rtl/cancel_list.v",
   "rtl/dcc_walker.v",
   "rtl/dirty_queue.v",
   "rtl/east_stations.v",
   "rtl/header_buffer.v",
   "rtl/header_order.v",
   "rtl/line_match.v",
   "rtl/order_tracker.v",
   "rtl/reset_sync.v",
   "rtl/sram_2048x39.v",
   "rtl/sram_256x256.v",
   "rtl/sync_2ff.v",
   "rtl/tracker_blocks.v",
   "rtl/walk_sequencer.v",
   "rtl/west_stations.v",
   "tb/dcc_probe_pkg.sv",
   "tb/dcc_ref_pkg.sv",
   "tb/dcc_bench_pkg.sv",
   "tb/dcc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload",
   "+test=scattered",
   "+test=ordering",
   "+test=commit_sweep",
   "+test=bank_snoops",
   "+test=flush_reset",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=descriptors",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/dcc_ref_pkg.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dcc_slice/config.mk",
  "sdc": [
   "constraints/dcc_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}