module dcc_walker (
  input            clk,
  input            rst_n,
  input            apb_pclk,
  input            apb_presetn,

  // test
  input            scan_en,
  input            scan_mode,
  input  [35:0]    scan_in,
  output [35:0]    scan_out,

  // L2 crossbar, read requests
  output           l2_req_valid,
  input            l2_req_ready,
  output [1:0]     l2_req_slice,
  output [3:0]     l2_req_slot,
  output [35:0]    l2_req_addr,

  // L2 crossbar, read returns, one channel per slice
  input            l2_ret0_valid,
  output           l2_ret0_ready,
  input  [255:0]   l2_ret0_data,
  input  [3:0]     l2_ret0_slot,
  input  [2:0]     l2_ret0_beat,
  input  [3:0]     l2_ret0_hdr,
  input            l2_ret1_valid,
  output           l2_ret1_ready,
  input  [255:0]   l2_ret1_data,
  input  [3:0]     l2_ret1_slot,
  input  [2:0]     l2_ret1_beat,
  input  [3:0]     l2_ret1_hdr,
  input            l2_ret2_valid,
  output           l2_ret2_ready,
  input  [255:0]   l2_ret2_data,
  input  [3:0]     l2_ret2_slot,
  input  [2:0]     l2_ret2_beat,
  input  [3:0]     l2_ret2_hdr,
  input            l2_ret3_valid,
  output           l2_ret3_ready,
  input  [255:0]   l2_ret3_data,
  input  [3:0]     l2_ret3_slot,
  input  [2:0]     l2_ret3_beat,
  input  [3:0]     l2_ret3_hdr,

  // write combiner, block writes, one credited channel per slice
  output           wc_blk0_valid,
  output [255:0]   wc_blk0_data,
  output [35:0]    wc_blk0_addr,
  output [1:0]     wc_blk0_beat,
  output           wc_blk0_last,
  input            wc_blk0_credit,
  output           wc_blk1_valid,
  output [255:0]   wc_blk1_data,
  output [35:0]    wc_blk1_addr,
  output [1:0]     wc_blk1_beat,
  output           wc_blk1_last,
  input            wc_blk1_credit,
  output           wc_blk2_valid,
  output [255:0]   wc_blk2_data,
  output [35:0]    wc_blk2_addr,
  output [1:0]     wc_blk2_beat,
  output           wc_blk2_last,
  input            wc_blk2_credit,
  output           wc_blk3_valid,
  output [255:0]   wc_blk3_data,
  output [35:0]    wc_blk3_addr,
  output [1:0]     wc_blk3_beat,
  output           wc_blk3_last,
  input            wc_blk3_credit,

  // write combiner, header writes
  output           wc_hdr_valid,
  output [255:0]   wc_hdr_data,
  output [38:0]    wc_hdr_addr,
  output [63:0]    wc_hdr_mask,
  input            wc_hdr_credit,

  // render backend
  input            rb_snoop_valid,
  input  [35:0]    rb_snoop_addr,
  output           rb_snoop_hit,
  output [3:0]     rb_snoop_hdr,
  input            rb_inv_valid,
  output           rb_inv_ready,
  input            rb_inv_flush,
  input  [2:0]     rb_inv_slot,
  input  [35:0]    rb_inv_addr,

  // APB
  input            apb_psel,
  input            apb_penable,
  input            apb_pwrite,
  input  [11:0]    apb_paddr,
  input  [31:0]    apb_pwdata,
  output [31:0]    apb_prdata,
  output           apb_pready,
  output           apb_pslverr
);

  wire          rst;
  wire          apb_rst;

  wire          request_valid;
  wire [3:0]    return_ready;
  wire          inv_ready;
  wire          header_valid;
  wire          snoop_hit;

  wire          enable;
  wire [7:0]    surface_enable;
  wire [239:0]  block_base;
  wire [239:0]  line_count;
  wire [311:0]  header_base;
  wire [7:0]    retire_time;
  wire [15:0]   writeout_age;
  wire          remap;
  wire [7:0]    busy;
  wire          idle;

  wire          pop_valid;
  wire          pop_ready;
  wire [2:0]    pop_surface;
  wire [35:0]   pop_addr;
  wire          release_valid;
  wire [2:0]    release_surface;
  wire          queue_empty;
  wire          sequencer_empty;
  wire          error_event;
  wire          duplicate_event;

  wire          lk_valid;
  wire          lk_ready;
  wire [35:0]   lk_addr;
  wire [38:0]   lk_line_addr;
  wire [2:0]    lk_surface;
  wire          lk_resp_valid;
  wire [1:0]    lk_resp_kind;
  wire [10:0]   lk_resp_id;
  wire          flush_req;
  wire          flush_done;
  wire          tracker_idle;
  wire          resolve_event;
  wire [2:0]    ev_rebuilt_2to1;
  wire [2:0]    ev_rebuilt_4to1;
  wire [2:0]    ev_skipped;
  wire [2:0]    ev_cancelled;
  wire          ev_header_hit;

  wire          snp_valid;
  wire [35:0]   snp_addr;
  wire [3:0]    rpt_valid;
  wire [7:0]    rpt_kind;
  wire [43:0]   rpt_id;
  wire [3:0]    rpt_ratio;

  wire [3:0]    disp_valid;
  wire [7:0]    disp_slot;
  wire [21:0]   disp_id;
  wire [71:0]   disp_addr;
  wire [3:0]    slot_free_valid;
  wire [15:0]   slot_free_slot;

  wire [3:0]    west_valid;
  wire [1023:0] west_data;
  wire [15:0]   west_slot;
  wire [11:0]   west_beat;
  wire [15:0]   west_hdr;

  wire [2:0]    rd_valid [0:3];
  wire [767:0]  rd_data [0:3];
  wire [11:0]   rd_slot [0:3];
  wire [8:0]    rd_beat [0:3];
  wire [11:0]   rd_hdr [0:3];

  wire [3:0]    wr_valid [0:3];
  wire [1023:0] wr_data [0:3];
  wire [143:0]  wr_addr [0:3];
  wire [7:0]    wr_beat [0:3];
  wire [3:0]    wr_last [0:3];

  wire [2:0]    cr_lane [0:3];
  wire [3:0]    east_credit;
  wire [3:0]    blk_valid;
  wire [1023:0] blk_data;
  wire [143:0]  blk_addr;
  wire [7:0]    blk_beat;
  wire [3:0]    blk_last;

  // resets
  reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst(rst)
  );

  reset_sync u_apb_reset (
    .clk(apb_pclk),
    .rst_n(apb_presetn),
    .scan_mode(scan_mode),
    .rst(apb_rst)
  );

  // registers
  apb_regs u_apb_regs (
    .clk(clk),
    .rst(rst),
    .apb_pclk(apb_pclk),
    .apb_rst(apb_rst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[11:2]),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .enable(enable),
    .surface_enable(surface_enable),
    .block_base(block_base),
    .line_count(line_count),
    .header_base(header_base),
    .retire_time(retire_time),
    .writeout_age(writeout_age),
    .remap(remap),
    .idle(idle),
    .busy(busy),
    .ev_rebuilt_2to1(ev_rebuilt_2to1),
    .ev_rebuilt_4to1(ev_rebuilt_4to1),
    .ev_skipped(ev_skipped),
    .ev_cancelled(ev_cancelled),
    .ev_header_hit(ev_header_hit),
    .ev_error(error_event),
    .ev_duplicate(duplicate_event)
  );

  assign idle = queue_empty & sequencer_empty & tracker_idle;

  // dirty block queue
  dirty_queue u_dirty_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rb_inv_valid(rb_inv_valid),
    .rb_inv_ready(inv_ready),
    .rb_inv_flush(rb_inv_flush),
    .rb_inv_slot(rb_inv_slot),
    .rb_inv_addr(rb_inv_addr),
    .enable(enable),
    .surface_enable(surface_enable),
    .block_base(block_base),
    .line_count(line_count),
    .pop_valid(pop_valid),
    .pop_ready(pop_ready),
    .pop_surface(pop_surface),
    .pop_addr(pop_addr),
    .release_valid(release_valid),
    .release_surface(release_surface),
    .sequencer_empty(sequencer_empty),
    .tracker_idle(tracker_idle),
    .flush_done(flush_done),
    .flush_req(flush_req),
    .empty(queue_empty),
    .busy(busy),
    .error_event(error_event)
  );

  // sequencer
  walk_sequencer u_walk_sequencer (
    .clk(clk),
    .rst(rst),
    .pop_valid(pop_valid),
    .pop_ready(pop_ready),
    .pop_surface(pop_surface),
    .pop_addr(pop_addr),
    .release_valid(release_valid),
    .release_surface(release_surface),
    .block_base(block_base),
    .header_base(header_base),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_addr(lk_addr),
    .lk_line_addr(lk_line_addr),
    .lk_surface(lk_surface),
    .lk_resp_valid(lk_resp_valid),
    .lk_resp_kind(lk_resp_kind),
    .lk_resp_id(lk_resp_id),
    .resolve_event(resolve_event),
    .disp_valid(disp_valid),
    .disp_slot(disp_slot),
    .disp_id(disp_id),
    .disp_addr(disp_addr),
    .slot_free_valid(slot_free_valid),
    .slot_free_slot(slot_free_slot),
    .l2_req_valid(request_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_slice(l2_req_slice),
    .l2_req_slot(l2_req_slot),
    .l2_req_addr(l2_req_addr),
    .duplicate_event(duplicate_event),
    .empty(sequencer_empty)
  );

  // tracker, header buffer and snoop pipeline
  order_tracker u_order_tracker (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .retire_time(retire_time),
    .writeout_age(writeout_age),
    .remap(remap),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_addr(lk_addr),
    .lk_line_addr(lk_line_addr),
    .lk_surface(lk_surface),
    .lk_resp_valid(lk_resp_valid),
    .lk_resp_kind(lk_resp_kind),
    .lk_resp_id(lk_resp_id),
    .rpt_valid(rpt_valid),
    .rpt_kind(rpt_kind),
    .rpt_id(rpt_id),
    .rpt_ratio(rpt_ratio),
    .rb_snoop_valid(rb_snoop_valid),
    .rb_snoop_addr(rb_snoop_addr),
    .snp_valid(snp_valid),
    .snp_addr(snp_addr),
    .rb_snoop_hit(snoop_hit),
    .rb_snoop_hdr(rb_snoop_hdr),
    .wc_hdr_valid(header_valid),
    .wc_hdr_data(wc_hdr_data),
    .wc_hdr_addr(wc_hdr_addr),
    .wc_hdr_mask(wc_hdr_mask),
    .wc_hdr_credit(wc_hdr_credit),
    .flush_req(flush_req),
    .flush_done(flush_done),
    .idle(tracker_idle),
    .resolve_event(resolve_event),
    .ev_rebuilt_2to1(ev_rebuilt_2to1),
    .ev_rebuilt_4to1(ev_rebuilt_4to1),
    .ev_skipped(ev_skipped),
    .ev_cancelled(ev_cancelled),
    .ev_header_hit(ev_header_hit)
  );

  // west end column
  west_stations u_west_stations (
    .clk(clk),
    .rst(rst),
    .ret_valid({l2_ret3_valid, l2_ret2_valid, l2_ret1_valid, l2_ret0_valid}),
    .ret_ready(return_ready),
    .ret_data({l2_ret3_data, l2_ret2_data, l2_ret1_data, l2_ret0_data}),
    .ret_slot({l2_ret3_slot, l2_ret2_slot, l2_ret1_slot, l2_ret0_slot}),
    .ret_beat({l2_ret3_beat, l2_ret2_beat, l2_ret1_beat, l2_ret0_beat}),
    .ret_hdr({l2_ret3_hdr, l2_ret2_hdr, l2_ret1_hdr, l2_ret0_hdr}),
    .rd_valid(west_valid),
    .rd_data(west_data),
    .rd_slot(west_slot),
    .rd_beat(west_beat),
    .rd_hdr(west_hdr)
  );

  // slices, west to east
  dcc_slice u_slice0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .scan_in(scan_in[5:0]),
    .scan_out(scan_out[5:0]),
    .disp_valid(disp_valid[0]),
    .disp_slot(disp_slot[3:0]),
    .disp_id(disp_id[10:0]),
    .disp_addr(disp_addr[35:0]),
    .slot_free_valid(slot_free_valid[0]),
    .slot_free_slot(slot_free_slot[3:0]),
    .snp_valid(snp_valid),
    .snp_addr(snp_addr),
    .rpt_valid(rpt_valid[0]),
    .rpt_kind(rpt_kind[1:0]),
    .rpt_id(rpt_id[10:0]),
    .rpt_ratio(rpt_ratio[0]),
    .rd_in_valid(west_valid),
    .rd_in_data(west_data),
    .rd_in_slot(west_slot),
    .rd_in_beat(west_beat),
    .rd_in_hdr(west_hdr),
    .rd_out_valid(rd_valid[0]),
    .rd_out_data(rd_data[0]),
    .rd_out_slot(rd_slot[0]),
    .rd_out_beat(rd_beat[0]),
    .rd_out_hdr(rd_hdr[0]),
    .wr_in_valid(3'd0),
    .wr_in_data(768'd0),
    .wr_in_addr(108'd0),
    .wr_in_beat(6'd0),
    .wr_in_last(3'd0),
    .wr_out_valid(wr_valid[0]),
    .wr_out_data(wr_data[0]),
    .wr_out_addr(wr_addr[0]),
    .wr_out_beat(wr_beat[0]),
    .wr_out_last(wr_last[0]),
    .cr_in({1'b0, cr_lane[1]}),
    .cr_out(cr_lane[0])
  );

  dcc_slice u_slice1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .scan_in(scan_in[11:6]),
    .scan_out(scan_out[11:6]),
    .disp_valid(disp_valid[1]),
    .disp_slot(disp_slot[3:0]),
    .disp_id(disp_id[10:0]),
    .disp_addr(disp_addr[35:0]),
    .slot_free_valid(slot_free_valid[1]),
    .slot_free_slot(slot_free_slot[7:4]),
    .snp_valid(snp_valid),
    .snp_addr(snp_addr),
    .rpt_valid(rpt_valid[1]),
    .rpt_kind(rpt_kind[3:2]),
    .rpt_id(rpt_id[21:11]),
    .rpt_ratio(rpt_ratio[1]),
    .rd_in_valid({1'b0, rd_valid[0]}),
    .rd_in_data({256'd0, rd_data[0]}),
    .rd_in_slot({4'd0, rd_slot[0]}),
    .rd_in_beat({3'd0, rd_beat[0]}),
    .rd_in_hdr({4'd0, rd_hdr[0]}),
    .rd_out_valid(rd_valid[1]),
    .rd_out_data(rd_data[1]),
    .rd_out_slot(rd_slot[1]),
    .rd_out_beat(rd_beat[1]),
    .rd_out_hdr(rd_hdr[1]),
    .wr_in_valid(wr_valid[0][2:0]),
    .wr_in_data(wr_data[0][767:0]),
    .wr_in_addr(wr_addr[0][107:0]),
    .wr_in_beat(wr_beat[0][5:0]),
    .wr_in_last(wr_last[0][2:0]),
    .wr_out_valid(wr_valid[1]),
    .wr_out_data(wr_data[1]),
    .wr_out_addr(wr_addr[1]),
    .wr_out_beat(wr_beat[1]),
    .wr_out_last(wr_last[1]),
    .cr_in({1'b0, cr_lane[2]}),
    .cr_out(cr_lane[1])
  );

  dcc_slice u_slice2 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .scan_in(scan_in[17:12]),
    .scan_out(scan_out[17:12]),
    .disp_valid(disp_valid[2]),
    .disp_slot(disp_slot[7:4]),
    .disp_id(disp_id[21:11]),
    .disp_addr(disp_addr[71:36]),
    .slot_free_valid(slot_free_valid[2]),
    .slot_free_slot(slot_free_slot[11:8]),
    .snp_valid(snp_valid),
    .snp_addr(snp_addr),
    .rpt_valid(rpt_valid[2]),
    .rpt_kind(rpt_kind[5:4]),
    .rpt_id(rpt_id[32:22]),
    .rpt_ratio(rpt_ratio[2]),
    .rd_in_valid({1'b0, rd_valid[1]}),
    .rd_in_data({256'd0, rd_data[1]}),
    .rd_in_slot({4'd0, rd_slot[1]}),
    .rd_in_beat({3'd0, rd_beat[1]}),
    .rd_in_hdr({4'd0, rd_hdr[1]}),
    .rd_out_valid(rd_valid[2]),
    .rd_out_data(rd_data[2]),
    .rd_out_slot(rd_slot[2]),
    .rd_out_beat(rd_beat[2]),
    .rd_out_hdr(rd_hdr[2]),
    .wr_in_valid(wr_valid[1][2:0]),
    .wr_in_data(wr_data[1][767:0]),
    .wr_in_addr(wr_addr[1][107:0]),
    .wr_in_beat(wr_beat[1][5:0]),
    .wr_in_last(wr_last[1][2:0]),
    .wr_out_valid(wr_valid[2]),
    .wr_out_data(wr_data[2]),
    .wr_out_addr(wr_addr[2]),
    .wr_out_beat(wr_beat[2]),
    .wr_out_last(wr_last[2]),
    .cr_in({1'b0, cr_lane[3]}),
    .cr_out(cr_lane[2])
  );

  dcc_slice u_slice3 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .scan_in(scan_in[23:18]),
    .scan_out(scan_out[23:18]),
    .disp_valid(disp_valid[3]),
    .disp_slot(disp_slot[7:4]),
    .disp_id(disp_id[21:11]),
    .disp_addr(disp_addr[71:36]),
    .slot_free_valid(slot_free_valid[3]),
    .slot_free_slot(slot_free_slot[15:12]),
    .snp_valid(snp_valid),
    .snp_addr(snp_addr),
    .rpt_valid(rpt_valid[3]),
    .rpt_kind(rpt_kind[7:6]),
    .rpt_id(rpt_id[43:33]),
    .rpt_ratio(rpt_ratio[3]),
    .rd_in_valid({1'b0, rd_valid[2]}),
    .rd_in_data({256'd0, rd_data[2]}),
    .rd_in_slot({4'd0, rd_slot[2]}),
    .rd_in_beat({3'd0, rd_beat[2]}),
    .rd_in_hdr({4'd0, rd_hdr[2]}),
    .rd_out_valid(rd_valid[3]),
    .rd_out_data(rd_data[3]),
    .rd_out_slot(rd_slot[3]),
    .rd_out_beat(rd_beat[3]),
    .rd_out_hdr(rd_hdr[3]),
    .wr_in_valid(wr_valid[2][2:0]),
    .wr_in_data(wr_data[2][767:0]),
    .wr_in_addr(wr_addr[2][107:0]),
    .wr_in_beat(wr_beat[2][5:0]),
    .wr_in_last(wr_last[2][2:0]),
    .wr_out_valid(wr_valid[3]),
    .wr_out_data(wr_data[3]),
    .wr_out_addr(wr_addr[3]),
    .wr_out_beat(wr_beat[3]),
    .wr_out_last(wr_last[3]),
    .cr_in(east_credit),
    .cr_out(cr_lane[3])
  );

  // east end column
  east_stations u_east_stations (
    .clk(clk),
    .rst(rst),
    .wr_valid(wr_valid[3]),
    .wr_data(wr_data[3]),
    .wr_addr(wr_addr[3]),
    .wr_beat(wr_beat[3]),
    .wr_last(wr_last[3]),
    .blk_valid(blk_valid),
    .blk_data(blk_data),
    .blk_addr(blk_addr),
    .blk_beat(blk_beat),
    .blk_last(blk_last),
    .blk_credit({wc_blk3_credit, wc_blk2_credit, wc_blk1_credit, wc_blk0_credit}),
    .cr_lane(east_credit)
  );

  // port handshakes
  assign l2_req_valid = request_valid;
  assign l2_ret0_ready = return_ready[0];
  assign l2_ret1_ready = return_ready[1];
  assign l2_ret2_ready = return_ready[2];
  assign l2_ret3_ready = return_ready[3];
  assign rb_inv_ready = inv_ready;
  assign rb_snoop_hit = snoop_hit;
  assign wc_hdr_valid = header_valid;

  // block write ports
  assign wc_blk0_valid = blk_valid[0];
  assign wc_blk0_data = blk_data[255:0];
  assign wc_blk0_addr = blk_addr[35:0];
  assign wc_blk0_beat = blk_beat[1:0];
  assign wc_blk0_last = blk_last[0];
  assign wc_blk1_valid = blk_valid[1];
  assign wc_blk1_data = blk_data[511:256];
  assign wc_blk1_addr = blk_addr[71:36];
  assign wc_blk1_beat = blk_beat[3:2];
  assign wc_blk1_last = blk_last[1];
  assign wc_blk2_valid = blk_valid[2];
  assign wc_blk2_data = blk_data[767:512];
  assign wc_blk2_addr = blk_addr[107:72];
  assign wc_blk2_beat = blk_beat[5:4];
  assign wc_blk2_last = blk_last[2];
  assign wc_blk3_valid = blk_valid[3];
  assign wc_blk3_data = blk_data[1023:768];
  assign wc_blk3_addr = blk_addr[143:108];
  assign wc_blk3_beat = blk_beat[7:6];
  assign wc_blk3_last = blk_last[3];

  // the top's own chains are stitched by the flow
  assign scan_out[35:24] = 12'd0;

  // chain inputs before stitching, and the ignored byte offset
  /* verilator lint_off UNUSEDSIGNAL */
  wire [11:0] top_scan_in = scan_in[35:24];
  wire [1:0]  apb_byte_offset = apb_paddr[1:0];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
