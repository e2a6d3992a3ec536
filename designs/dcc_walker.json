{
 "top": "dcc_walker",
 "files": [
  "rtl/dcc_pkg.sv",
  "rtl/apb_regs.v",
  "rtl/apb_slave.v",
  "rtl/beat_history.v",
  "rtl/bit_packer.v",
  "rtl/block_column.v",
  "rtl/block_copy.v",
  "rtl/block_table.v",
  "rtl/cancel_list.v",
  "rtl/clock_gate.v",
  "rtl/commit_unit.v",
  "rtl/dcc_slice.v",
  "rtl/dcc_walker.v",
  "rtl/delta_predictor.v",
  "rtl/dirty_queue.v",
  "rtl/east_stations.v",
  "rtl/encode_queue.v",
  "rtl/encoder.v",
  "rtl/header_buffer.v",
  "rtl/header_order.v",
  "rtl/intake_buffer.v",
  "rtl/lane_stations.v",
  "rtl/line_match.v",
  "rtl/mode_select.v",
  "rtl/order_tracker.v",
  "rtl/output_queue.v",
  "rtl/pixel_context.v",
  "rtl/regfile_128x64.v",
  "rtl/reset_sync.v",
  "rtl/residual_width.v",
  "rtl/snoop_match.v",
  "rtl/sram_2048x39.v",
  "rtl/sram_256x256.v",
  "rtl/sync_2ff.v",
  "rtl/tracker_blocks.v",
  "rtl/walk_sequencer.v",
  "rtl/west_stations.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  },
  {
   "port": "apb_pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dcc_tb",
  "files": [
   "tb/dcc_probe_pkg.sv",
   "tb/dcc_ref_pkg.sv",
   "tb/dcc_bench_pkg.sv",
   "tb/dcc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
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
   "+test=streak",
   "+test=header_lines",
   "+test=random +seed=1"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/dcc_ref_pkg.sv",
 "macros": [
  "fakeram7_2048x39",
  "fakeram7_256x256",
  "fakeregfile_128x64",
  "dcc_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dcc_walker/config.mk",
  "sdc": [
   "constraints/dcc_walker.func.sdc"
  ]
 },
 "goal": {
  "figure": "encode_rate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}