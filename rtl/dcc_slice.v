module dcc_slice (
  input            clk,
  input            rst,

  // test
  input            scan_en,
  input  [5:0]     scan_in,
  output [5:0]     scan_out,

  // dispatch and slot release (north)
  input            disp_valid,
  input  [3:0]     disp_slot,
  input  [10:0]    disp_id,
  input  [35:0]    disp_addr,
  output           slot_free_valid,
  output [3:0]     slot_free_slot,

  // snoop (north)
  input            snp_valid,
  input  [35:0]    snp_addr,

  // commit, skip and drop reports (north)
  output           rpt_valid,
  output [1:0]     rpt_kind,
  output [10:0]    rpt_id,
  output           rpt_ratio,

  // read lanes, four in at the west edge, three out at the east edge
  input  [3:0]     rd_in_valid,
  input  [1023:0]  rd_in_data,
  input  [15:0]    rd_in_slot,
  input  [11:0]    rd_in_beat,
  input  [15:0]    rd_in_hdr,
  output [2:0]     rd_out_valid,
  output [767:0]   rd_out_data,
  output [11:0]    rd_out_slot,
  output [8:0]     rd_out_beat,
  output [11:0]    rd_out_hdr,

  // write lanes, three in at the west edge, four out at the east edge
  input  [2:0]     wr_in_valid,
  input  [767:0]   wr_in_data,
  input  [107:0]   wr_in_addr,
  input  [5:0]     wr_in_beat,
  input  [2:0]     wr_in_last,
  output [3:0]     wr_out_valid,
  output [1023:0]  wr_out_data,
  output [143:0]   wr_out_addr,
  output [7:0]     wr_out_beat,
  output [3:0]     wr_out_last,

  // credit lanes, four in at the east edge, three out at the west edge
  input  [3:0]     cr_in,
  output [2:0]     cr_out
);

endmodule
