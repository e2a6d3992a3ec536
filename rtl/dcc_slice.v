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

  import dcc_pkg::*;

  localparam ENCODE_DEPTH = 2;

  // slice reset, one stage behind the top
  reg rst_slice;

  always @(posedge clk) begin
    rst_slice <= rst;
  end

  // scan chains are stitched in the flow
  assign scan_out = 6'b000000;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0] scan_chain_in = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // passing lanes
  lane_stations u_lane_stations (
    .clk(clk),
    .rst(rst_slice),
    .rd_valid_in(rd_in_valid[3:1]),
    .rd_data_in(rd_in_data[1023:256]),
    .rd_slot_in(rd_in_slot[15:4]),
    .rd_beat_in(rd_in_beat[11:3]),
    .rd_hdr_in(rd_in_hdr[15:4]),
    .rd_valid_out(rd_out_valid),
    .rd_data_out(rd_out_data),
    .rd_slot_out(rd_out_slot),
    .rd_beat_out(rd_out_beat),
    .rd_hdr_out(rd_out_hdr),
    .wr_valid_in(wr_in_valid),
    .wr_data_in(wr_in_data),
    .wr_addr_in(wr_in_addr),
    .wr_beat_in(wr_in_beat),
    .wr_last_in(wr_in_last),
    .wr_valid_out(wr_out_valid[3:1]),
    .wr_data_out(wr_out_data[1023:256]),
    .wr_addr_out(wr_out_addr[143:36]),
    .wr_beat_out(wr_out_beat[7:2]),
    .wr_last_out(wr_out_last[3:1]),
    .credit_in(cr_in[3:1]),
    .credit_out(cr_out)
  );

  // snoop compare against every block held
  wire [SLOTS-1:0]                table_live;
  wire [SLOTS*ADDR_W-1:0]         table_addr;
  wire [SLOTS-1:0]                table_match;
  wire [ENCODE_DEPTH-1:0]         encode_live;
  wire [ENCODE_DEPTH*ADDR_W-1:0]  encode_addr;
  wire [ENCODE_DEPTH-1:0]         encode_match;
  wire [OQ_BLOCKS-1:0]            queue_live;
  wire [OQ_BLOCKS*ADDR_W-1:0]     queue_addr;
  wire [OQ_BLOCKS-1:0]            queue_match;

  snoop_match #(
    .TABLE_ENTRIES(SLOTS),
    .ENCODE_ENTRIES(ENCODE_DEPTH),
    .QUEUE_ENTRIES(OQ_BLOCKS)
  ) u_snoop_match (
    .clk(clk),
    .rst(rst_slice),
    .snp_valid(snp_valid),
    .snp_addr(snp_addr),
    .table_live(table_live),
    .table_addr(table_addr),
    .table_match(table_match),
    .encode_live(encode_live),
    .encode_addr(encode_addr),
    .encode_match(encode_match),
    .queue_live(queue_live),
    .queue_addr(queue_addr),
    .queue_match(queue_match)
  );

  // block table and intake
  wire              beat_valid;
  wire [3:0]        beat_slot;
  wire [2:0]        beat_index;
  wire              beat_header_nonzero;
  wire              room;
  wire              start_ready;
  wire              start_valid;
  wire [3:0]        start_slot;
  wire              accept_valid;
  wire [3:0]        accept_slot;
  wire [ADDR_W-1:0] accept_addr;
  wire [ID_W-1:0]   accept_id;
  wire              accept_cancel;
  wire              release_ready;
  wire              release_valid;
  wire [3:0]        release_slot;
  wire              intake_report_ready;
  wire              intake_report_valid;
  wire              intake_report_drop;
  wire [ID_W-1:0]   intake_report_id;

  block_table u_block_table (
    .clk(clk),
    .rst(rst_slice),
    .scan_en(scan_en),
    .disp_valid(disp_valid),
    .disp_slot(disp_slot),
    .disp_id(disp_id),
    .disp_addr(disp_addr),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_index(beat_index),
    .beat_header_nonzero(beat_header_nonzero),
    .entry_live(table_live),
    .entry_addr(table_addr),
    .entry_match(table_match),
    .start_ready(start_ready),
    .start_valid(start_valid),
    .start_slot(start_slot),
    .report_ready(intake_report_ready),
    .report_valid(intake_report_valid),
    .report_drop(intake_report_drop),
    .report_id(intake_report_id),
    .release_ready(release_ready),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .accept_valid(accept_valid),
    .accept_slot(accept_slot),
    .accept_addr(accept_addr),
    .accept_id(accept_id),
    .accept_cancel(accept_cancel)
  );

  wire                  enc_valid;
  wire [32*LANES-1:0]   enc_pixels;
  wire                  enc_last;
  wire                  enc_ready;

  intake_buffer u_intake (
    .clk(clk),
    .rst(rst_slice),
    .scan_en(scan_en),
    .lane_valid(rd_in_valid[0]),
    .lane_data(rd_in_data[255:0]),
    .lane_slot(rd_in_slot[3:0]),
    .lane_beat(rd_in_beat[2:0]),
    .lane_hdr(rd_in_hdr[3:0]),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_index(beat_index),
    .beat_header_nonzero(beat_header_nonzero),
    .room(room),
    .start_ready(start_ready),
    .start_valid(start_valid),
    .start_slot(start_slot),
    .enc_valid(enc_valid),
    .enc_pixels(enc_pixels),
    .enc_last(enc_last),
    .enc_ready(enc_ready),
    .accept_valid(accept_valid),
    .accept_slot(accept_slot),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .release_ready(release_ready),
    .slot_free_valid(slot_free_valid),
    .slot_free_slot(slot_free_slot)
  );

  // encoder
  wire         sel_valid;
  wire         sel_skip;
  wire         sel_ratio;
  wire         pk_valid;
  wire [255:0] pk_row;
  wire [1:0]   pk_row_index;
  wire         pk_last;

  // every block sent to the encoder already holds an output queue slot, so
  // the second pass is never held back
  encoder u_encoder (
    .clk(clk),
    .rst(rst_slice),
    .scan_en(scan_en),
    .in_valid(enc_valid),
    .in_ready(enc_ready),
    .in_pixels(enc_pixels),
    .in_last(enc_last),
    .sel_valid(sel_valid),
    .sel_skip(sel_skip),
    .sel_ratio(sel_ratio),
    .pk_valid(pk_valid),
    .pk_row(pk_row),
    .pk_row_index(pk_row_index),
    .pk_last(pk_last),
    .pk_ready(1'b1)
  );

  // blocks inside the encoder
  wire [ADDR_W-1:0] select_addr;
  wire [ID_W-1:0]   select_id;
  wire              select_cancel;
  wire [4:0]        queue_used;

  encode_queue #(
    .DEPTH(ENCODE_DEPTH)
  ) u_encode_queue (
    .clk(clk),
    .rst(rst_slice),
    .scan_en(scan_en),
    .push_valid(accept_valid),
    .push_addr(accept_addr),
    .push_id(accept_id),
    .push_cancel(accept_cancel),
    .pop_valid(sel_valid),
    .head_addr(select_addr),
    .head_id(select_id),
    .head_cancel(select_cancel),
    .entry_live(encode_live),
    .entry_addr(encode_addr),
    .entry_match(encode_match),
    .queue_used(queue_used),
    .room(room)
  );

  // output queue and commit
  wire       head_ready;
  wire       head_cancelled;
  wire       head_match;
  wire       head_ratio;
  wire [ID_W-1:0] head_id;
  wire       read_valid;
  wire [1:0] read_row;
  wire       read_last;
  wire       pop;

  output_queue u_output_queue (
    .clk(clk),
    .rst(rst_slice),
    .scan_en(scan_en),
    .alloc_valid(sel_valid & ~sel_skip),
    .alloc_addr(select_addr),
    .alloc_id(select_id),
    .alloc_ratio(sel_ratio),
    .alloc_cancel(select_cancel),
    .used(queue_used),
    .row_valid(pk_valid),
    .row_data(pk_row),
    .row_index(pk_row_index),
    .row_last(pk_last),
    .entry_live(queue_live),
    .entry_addr(queue_addr),
    .entry_match(queue_match),
    .head_ready(head_ready),
    .head_cancelled(head_cancelled),
    .head_match(head_match),
    .head_ratio(head_ratio),
    .head_id(head_id),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_last(read_last),
    .pop(pop),
    .wr_valid(wr_out_valid[0]),
    .wr_data(wr_out_data[255:0]),
    .wr_addr(wr_out_addr[35:0]),
    .wr_beat(wr_out_beat[1:0]),
    .wr_last(wr_out_last[0])
  );

  commit_unit u_commit (
    .clk(clk),
    .rst(rst_slice),
    .credit_pulse(cr_in[0]),
    .head_ready(head_ready),
    .head_cancelled(head_cancelled),
    .head_match(head_match),
    .head_ratio(head_ratio),
    .head_id(head_id),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_last(read_last),
    .pop(pop),
    .select_report_valid(sel_valid & sel_skip),
    .select_report_drop(select_cancel),
    .select_report_id(select_id),
    .intake_report_valid(intake_report_valid),
    .intake_report_drop(intake_report_drop),
    .intake_report_id(intake_report_id),
    .intake_report_ready(intake_report_ready),
    .rpt_valid(rpt_valid),
    .rpt_kind(rpt_kind),
    .rpt_id(rpt_id),
    .rpt_ratio(rpt_ratio)
  );

endmodule
