// design under test with every functional input idle

logic clk = 1'b0;
logic apb_pclk = 1'b0;
logic rst_n;
logic apb_presetn;
logic scan_en;
logic scan_mode;
logic [35:0] scan_in;
wire  [35:0] scan_out;

`ifdef WALKER

wire       l2_req_valid;
wire [3:0] l2_ret_ready;
wire [3:0] wc_blk_valid;
wire       wc_hdr_valid;
wire       rb_snoop_hit;
wire [3:0] rb_snoop_hdr;
wire       rb_inv_ready;
wire       apb_pready;
wire       apb_pslverr;

dcc_walker dut (
  .clk(clk),
  .rst_n(rst_n),
  .apb_pclk(apb_pclk),
  .apb_presetn(apb_presetn),
  .scan_en(scan_en),
  .scan_mode(scan_mode),
  .scan_in(scan_in),
  .scan_out(scan_out),
  .l2_req_valid(l2_req_valid),
  .l2_req_ready(1'b0),
  .l2_req_slice(),
  .l2_req_slot(),
  .l2_req_addr(),
  .l2_ret0_valid(1'b0),
  .l2_ret0_ready(l2_ret_ready[0]),
  .l2_ret0_data(256'd0),
  .l2_ret0_slot(4'd0),
  .l2_ret0_beat(3'd0),
  .l2_ret0_hdr(4'd0),
  .l2_ret1_valid(1'b0),
  .l2_ret1_ready(l2_ret_ready[1]),
  .l2_ret1_data(256'd0),
  .l2_ret1_slot(4'd0),
  .l2_ret1_beat(3'd0),
  .l2_ret1_hdr(4'd0),
  .l2_ret2_valid(1'b0),
  .l2_ret2_ready(l2_ret_ready[2]),
  .l2_ret2_data(256'd0),
  .l2_ret2_slot(4'd0),
  .l2_ret2_beat(3'd0),
  .l2_ret2_hdr(4'd0),
  .l2_ret3_valid(1'b0),
  .l2_ret3_ready(l2_ret_ready[3]),
  .l2_ret3_data(256'd0),
  .l2_ret3_slot(4'd0),
  .l2_ret3_beat(3'd0),
  .l2_ret3_hdr(4'd0),
  .wc_blk0_valid(wc_blk_valid[0]),
  .wc_blk0_data(),
  .wc_blk0_addr(),
  .wc_blk0_beat(),
  .wc_blk0_last(),
  .wc_blk0_credit(1'b0),
  .wc_blk1_valid(wc_blk_valid[1]),
  .wc_blk1_data(),
  .wc_blk1_addr(),
  .wc_blk1_beat(),
  .wc_blk1_last(),
  .wc_blk1_credit(1'b0),
  .wc_blk2_valid(wc_blk_valid[2]),
  .wc_blk2_data(),
  .wc_blk2_addr(),
  .wc_blk2_beat(),
  .wc_blk2_last(),
  .wc_blk2_credit(1'b0),
  .wc_blk3_valid(wc_blk_valid[3]),
  .wc_blk3_data(),
  .wc_blk3_addr(),
  .wc_blk3_beat(),
  .wc_blk3_last(),
  .wc_blk3_credit(1'b0),
  .wc_hdr_valid(wc_hdr_valid),
  .wc_hdr_data(),
  .wc_hdr_addr(),
  .wc_hdr_mask(),
  .wc_hdr_credit(1'b0),
  .rb_snoop_valid(1'b0),
  .rb_snoop_addr(36'd0),
  .rb_snoop_hit(rb_snoop_hit),
  .rb_snoop_hdr(rb_snoop_hdr),
  .rb_inv_valid(1'b0),
  .rb_inv_ready(rb_inv_ready),
  .rb_inv_flush(1'b0),
  .rb_inv_slot(3'd0),
  .rb_inv_addr(36'd0),
  .apb_psel(1'b0),
  .apb_penable(1'b0),
  .apb_pwrite(1'b0),
  .apb_paddr(12'd0),
  .apb_pwdata(32'd0),
  .apb_prdata(),
  .apb_pready(apb_pready),
  .apb_pslverr(apb_pslverr)
);

`else

wire       slot_free_valid;
wire       rpt_valid;
wire [2:0] rd_out_valid;
wire [3:0] wr_out_valid;
wire [2:0] cr_out;

// the slice's own reset input is synchronous and active high
dcc_slice dut (
  .clk(clk),
  .rst(!rst_n),
  .scan_en(scan_en),
  .scan_in(scan_in[5:0]),
  .scan_out(scan_out[5:0]),
  .disp_valid(1'b0),
  .disp_slot(4'd0),
  .disp_id(11'd0),
  .disp_addr(36'd0),
  .slot_free_valid(slot_free_valid),
  .slot_free_slot(),
  .snp_valid(1'b0),
  .snp_addr(36'd0),
  .rpt_valid(rpt_valid),
  .rpt_kind(),
  .rpt_id(),
  .rpt_ratio(),
  .rd_in_valid(4'd0),
  .rd_in_data(1024'd0),
  .rd_in_slot(16'd0),
  .rd_in_beat(12'd0),
  .rd_in_hdr(16'd0),
  .rd_out_valid(rd_out_valid),
  .rd_out_data(),
  .rd_out_slot(),
  .rd_out_beat(),
  .rd_out_hdr(),
  .wr_in_valid(3'd0),
  .wr_in_data(768'd0),
  .wr_in_addr(108'd0),
  .wr_in_beat(6'd0),
  .wr_in_last(3'd0),
  .wr_out_valid(wr_out_valid),
  .wr_out_data(),
  .wr_out_addr(),
  .wr_out_beat(),
  .wr_out_last(),
  .cr_in(4'd0),
  .cr_out(cr_out)
);

assign scan_out[35:6] = 30'd0;

`endif
