`timescale 1ns/1ps
module tb_slice;
  import dcc_pkg::*;

  localparam ROW_BEATS = 8 / LANES;
  localparam BLOCK_BEATS = 8 * ROW_BEATS;
  localparam MAXB = 60000;

  // ---------------------------------------------------------------- dut
  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg           rst;
  reg           scan_en;
  reg  [5:0]    scan_in;
  wire [5:0]    scan_out;
  reg           disp_valid;
  reg  [3:0]    disp_slot;
  reg  [10:0]   disp_id;
  reg  [35:0]   disp_addr;
  wire          slot_free_valid;
  wire [3:0]    slot_free_slot;
  reg           snp_valid;
  reg  [35:0]   snp_addr;
  wire          rpt_valid;
  wire [1:0]    rpt_kind;
  wire [10:0]   rpt_id;
  wire          rpt_ratio;
  reg  [3:0]    rd_in_valid;
  reg  [1023:0] rd_in_data;
  reg  [15:0]   rd_in_slot;
  reg  [11:0]   rd_in_beat;
  reg  [15:0]   rd_in_hdr;
  wire [2:0]    rd_out_valid;
  wire [767:0]  rd_out_data;
  wire [11:0]   rd_out_slot;
  wire [8:0]    rd_out_beat;
  wire [11:0]   rd_out_hdr;
  reg  [2:0]    wr_in_valid;
  reg  [767:0]  wr_in_data;
  reg  [107:0]  wr_in_addr;
  reg  [5:0]    wr_in_beat;
  reg  [2:0]    wr_in_last;
  wire [3:0]    wr_out_valid;
  wire [1023:0] wr_out_data;
  wire [143:0]  wr_out_addr;
  wire [7:0]    wr_out_beat;
  wire [3:0]    wr_out_last;
  reg  [3:0]    cr_in;
  wire [2:0]    cr_out;

  dcc_slice dut (
    .clk(clk), .rst(rst), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .disp_valid(disp_valid), .disp_slot(disp_slot), .disp_id(disp_id), .disp_addr(disp_addr),
    .slot_free_valid(slot_free_valid), .slot_free_slot(slot_free_slot),
    .snp_valid(snp_valid), .snp_addr(snp_addr),
    .rpt_valid(rpt_valid), .rpt_kind(rpt_kind), .rpt_id(rpt_id), .rpt_ratio(rpt_ratio),
    .rd_in_valid(rd_in_valid), .rd_in_data(rd_in_data), .rd_in_slot(rd_in_slot),
    .rd_in_beat(rd_in_beat), .rd_in_hdr(rd_in_hdr),
    .rd_out_valid(rd_out_valid), .rd_out_data(rd_out_data), .rd_out_slot(rd_out_slot),
    .rd_out_beat(rd_out_beat), .rd_out_hdr(rd_out_hdr),
    .wr_in_valid(wr_in_valid), .wr_in_data(wr_in_data), .wr_in_addr(wr_in_addr),
    .wr_in_beat(wr_in_beat), .wr_in_last(wr_in_last),
    .wr_out_valid(wr_out_valid), .wr_out_data(wr_out_data), .wr_out_addr(wr_out_addr),
    .wr_out_beat(wr_out_beat), .wr_out_last(wr_out_last),
    .cr_in(cr_in), .cr_out(cr_out)
  );

  // ---------------------------------------------------------------- model state
  int edge_num = 0;
  int errors = 0;
  int checks = 0;
  bit monitors_on = 0;

  // blocks
  int           block_count = 0;
  bit [35:0]    b_addr [MAXB];
  bit [10:0]    b_id [MAXB];
  int           b_slot [MAXB];
  bit [2047:0]  b_data [MAXB];
  bit [31:0]    b_hdr [MAXB];
  bit           b_bad [MAXB];
  int           b_table_edge [MAXB];
  int           b_writes [MAXB];
  int           b_done_edge [MAXB];
  int           b_done_order [MAXB];
  bit           b_accepted [MAXB];
  int           b_accept_edge [MAXB];
  bit           b_encoded [MAXB];
  bit           b_selected [MAXB];
  bit           b_skip [MAXB];
  bit           b_ratio [MAXB];
  bit           b_paired [MAXB];
  int           b_paired_edge [MAXB];
  bit [1023:0]  b_rows [MAXB];
  int           b_commit_edge [MAXB];
  bit           b_flag_pushed [MAXB];
  bit           b_reported [MAXB];
  bit           b_dead [MAXB];

  int slot_block [16];
  int id_block [2048];
  int oq_block [16];
  int oq_alloc = 0;
  int oq_order [$];
  int done_counter = 0;
  int last_encoded_order = -1;

  // snoops by address: slice register load edges
  int snoop_edges [bit [35:0]][$];

  // expected intake writes
  typedef struct { int at; int seq; int beat; } write_t;
  write_t expected_writes [$];

  // L2 returns waiting
  typedef struct { int ready; int seq; int beat; } beat_t;
  beat_t pending_beats [$];

  // encoder monitors
  int encode_order [$];
  int awaiting_rows [$];
  bit [1023:0] packed_groups [$];
  int packed_counts [$];
  bit collecting = 0;
  int collect_beats;
  int collect_edge;
  bit [2047:0] collect_data;
  bit [1023:0] group_rows;
  int group_count = 0;
  int refusals = 0;

  // output queue reads
  int read_seq = -1;
  int read_next_row;
  int read_rows;

  // report decisions
  typedef struct { int id; bit drop; int at; } push_t;
  push_t pushes [$];

  // write lane 0 expectations
  typedef struct { int at; int seq; int row; int rows; } wr_t;
  wr_t expected_wr [$];

  // credits
  int credits_given = 0;
  int beats_sent = 0;
  int credit_due [$];
  bit credit_hold = 0;
  int credit_delay_max = 12;

  // lane history
  reg [2:0]   hist_rd_valid [2];
  reg [767:0] hist_rd_data [2];
  reg [11:0]  hist_rd_slot [2];
  reg [8:0]   hist_rd_beat [2];
  reg [11:0]  hist_rd_hdr [2];
  reg [2:0]   hist_wr_valid [2];
  reg [767:0] hist_wr_data [2];
  reg [107:0] hist_wr_addr [2];
  reg [5:0]   hist_wr_beat [2];
  reg [2:0]   hist_wr_last [2];
  reg [2:0]   hist_cr [2];

  // statistics
  int lat_complete_min = 1 << 30, lat_complete_max = 0;
  int lat_write_checked = 0;
  int n_commit = 0, n_skip_header = 0, n_skip_encoder = 0, n_drop = 0;
  int n_drop_intake = 0, n_drop_select = 0, n_drop_queue = 0;
  int n_commit_quarter = 0;
  int encode_count_max = 0;
  int queue_used_max = 0;
  int last_beat_edge = -1;
  int select_lat_min = 1 << 30, select_lat_max = 0;
  int select_pending [$];
  int last_row_read [16];
  int pack_commit_min = 1 << 30;
  int snoop_at_table [2];
  int snoop_before_table [2];
  int decision_report_min = 1 << 30, decision_report_max = 0;
  int stream_first_edge = 0, stream_last_edge = 0, stream_blocks = 0;
  int accept_gap_min = 1 << 30, last_accept_edge = -1;
  int stream_gaps [int];
  int stream_refusals = 0;

  // stimulus controls
  int  mode = 0;             // 0 random, 1 offset trials, 2 stream, 3 drain, 4 idle
  int  dispatch_percent = 60;
  int  snoop_percent = 6;
  int  beat_percent = 85;
  int  l2_delay_max = 40;
  int  bad_header_per_mille = 40;
  bit  reset_request = 0;
  int  reset_start = -100;
  int  reset_release = -100;
  bit  first_dispatch_after_reset = 0;
  bit [35:0] next_addr;
  int  address_counter = 1;

  // offset trials
  int trial_target = -1;
  int trial_offset;
  int trial_commit_predicted;
  int trial_snoop_edge;
  int trial_pulse_first, trial_pulse_last;
  int trial_results [int][2];

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $error("edge %0d: %s", edge_num, message);
  endtask

  function automatic bit [35:0] fresh_address();
    bit [35:0] a;
    a = {$urandom_range(255, 0), 28'd0} ^ {address_counter[27:0], 8'd0} ^ $urandom_range(255, 0);
    a[35:8] = {address_counter[27:0]} ^ {$urandom_range(255, 0), 20'd0};
    address_counter++;
    return a;
  endfunction

  function automatic bit cancelled_before(int seq, int decision);
    bit [35:0] a;
    a = b_addr[seq];
    if (!snoop_edges.exists(a)) return 0;
    foreach (snoop_edges[a][k]) begin
      if (snoop_edges[a][k] >= b_table_edge[seq] && snoop_edges[a][k] <= decision - 1) return 1;
    end
    return 0;
  endfunction

  // snoops just before and at the table load edge, by outcome
  task automatic note_table_snoops(int seq, bit dropped);
    bit [35:0] a = b_addr[seq];
    if (!snoop_edges.exists(a)) return;
    foreach (snoop_edges[a][k]) begin
      if (snoop_edges[a][k] == b_table_edge[seq]) snoop_at_table[dropped]++;
      if (snoop_edges[a][k] == b_table_edge[seq] - 1) snoop_before_table[dropped]++;
    end
  endtask

  function automatic int live_blocks();
    int n = 0;
    for (int s = 0; s < 16; s++) if (slot_block[s] >= 0) n++;
    return n;
  endfunction

  task automatic flush_model();
    for (int s = 0; s < 16; s++) begin
      if (slot_block[s] >= 0) b_dead[slot_block[s]] = 1;
      slot_block[s] = -1;
      oq_block[s] = -1;
    end
    for (int i = 0; i < block_count; i++) begin
      if (!b_reported[i]) b_dead[i] = 1;
    end
    oq_alloc = 0;
    oq_order.delete();
    expected_writes.delete();
    pending_beats.delete();
    encode_order.delete();
    select_pending.delete();
    awaiting_rows.delete();
    packed_groups.delete();
    packed_counts.delete();
    pushes.delete();
    expected_wr.delete();
    credit_due.delete();
    collecting = 0;
    group_count = 0;
    read_seq = -1;
    last_encoded_order = -1;
    credits_given = 0;
    beats_sent = 0;
  endtask

  // ---------------------------------------------------------------- monitors
  task automatic monitor();
    bit [255:0] wdata;
    bit [6:0]   waddr;
    int seq;

    // intake writes, exactly two slice edges after the lane input
    if (dut.u_intake.u_bank0.wen === 1'b1) begin
      waddr = dut.u_intake.u_bank0.waddr;
      wdata = {dut.u_intake.u_bank3.wdata, dut.u_intake.u_bank2.wdata,
               dut.u_intake.u_bank1.wdata, dut.u_intake.u_bank0.wdata};
      if (expected_writes.size() == 0) begin
        fail("intake write with no beat sent");
      end else begin
        write_t w = expected_writes.pop_front();
        checks++;
        if (w.at != edge_num) fail($sformatf("intake write at edge %0d, expected %0d", edge_num, w.at));
        if (waddr != {b_slot[w.seq][3:0], w.beat[2:0]}) fail("intake write address");
        if (wdata != b_data[w.seq][256*w.beat +: 256]) fail("intake write data");
        lat_write_checked++;
        b_writes[w.seq]++;
        if (b_writes[w.seq] == 8) begin
          b_done_edge[w.seq] = edge_num;
          b_done_order[w.seq] = done_counter++;
        end
      end
    end else if (expected_writes.size() != 0 && expected_writes[0].at <= edge_num) begin
      fail("intake write missing");
      void'(expected_writes.pop_front());
    end

    // intake reads
    if (dut.u_intake.u_bank0.ren === 1'b1 && dut.u_intake.u_bank0.raddr[2:0] == 3'd7) begin
      last_row_read[dut.u_intake.u_bank0.raddr[6:3]] = edge_num;
    end

    // encoder input
    if (dut.u_encoder.in_valid === 1'b1) begin
      if (!collecting) begin
        if (dut.u_encoder.in_ready === 1'b1) begin
          collecting = 1;
          collect_beats = 0;
          collect_edge = edge_num;
        end else begin
          refusals++;
          if (mode == 2) stream_refusals++;
        end
      end
      if (collecting) begin
        collect_data[32*LANES*collect_beats +: 32*LANES] = dut.u_encoder.in_pixels;
        if (collect_beats == 0) begin
          seq = collect_data[15:0];
          if (seq >= 0 && seq < block_count) begin
            b_accepted[seq] = 1;
            b_accept_edge[seq] = edge_num;
          end
        end
        collect_beats++;
        if ((dut.u_encoder.in_last === 1'b1) != (collect_beats == BLOCK_BEATS)) fail("in_last misplaced");
        if (collect_beats == BLOCK_BEATS) begin
          collecting = 0;
          seq = collect_data[15:0];
          checks++;
          if (seq < 0 || seq >= block_count || b_dead[seq]) begin
            fail("encoder got a block not in flight");
          end else begin
            if (collect_data != b_data[seq]) fail($sformatf("encoder input data of block %0d", seq));
            if (b_bad[seq]) fail("block with a header code was encoded");
            if (b_writes[seq] != 8) fail("block encoded before its beats were in");
            if (b_encoded[seq]) fail("block encoded twice");
            if (b_done_order[seq] <= last_encoded_order) fail("blocks encoded out of ready order");
            last_encoded_order = b_done_order[seq];
            b_encoded[seq] = 1;
            encode_order.push_back(seq);
            select_pending.push_back(edge_num);
            if (collect_edge - b_done_edge[seq] < lat_complete_min) lat_complete_min = collect_edge - b_done_edge[seq];
            if (collect_edge - b_done_edge[seq] > lat_complete_max) lat_complete_max = collect_edge - b_done_edge[seq];
            if (mode == 2) begin
              if (last_accept_edge >= 0 && collect_edge - last_accept_edge < accept_gap_min) accept_gap_min = collect_edge - last_accept_edge;
              if (last_accept_edge >= 0) stream_gaps[collect_edge - last_accept_edge]++;
              if (stream_blocks == 0) stream_first_edge = collect_edge;
              stream_last_edge = collect_edge;
              stream_blocks++;
            end
            last_accept_edge = collect_edge;
          end
        end
      end
    end else if (collecting) begin
      fail("gap inside an encoder block");
      collecting = 0;
    end

    if (dut.u_encode_queue.count > encode_count_max) encode_count_max = dut.u_encode_queue.count;
    if (dut.u_output_queue.used > queue_used_max) queue_used_max = dut.u_output_queue.used;

    // mode select
    if (dut.u_encoder.sel_valid === 1'b1) begin
      if (select_pending.size() != 0) begin
        int lat = edge_num - select_pending.pop_front();
        if (lat < select_lat_min) select_lat_min = lat;
        if (lat > select_lat_max) select_lat_max = lat;
      end
      if (encode_order.size() == 0) begin
        fail("mode select with no block in the encoder");
      end else begin
        seq = encode_order.pop_front();
        b_selected[seq] = 1;
        b_skip[seq] = dut.u_encoder.sel_skip;
        b_ratio[seq] = dut.u_encoder.sel_ratio;
        if (!b_skip[seq]) begin
          awaiting_rows.push_back(seq);
          oq_order.push_back(seq);
          oq_block[oq_alloc % 16] = seq;
          oq_alloc++;
        end
      end
    end

    // packed rows
    if (dut.u_encoder.pk_valid === 1'b1) begin
      if (dut.u_encoder.pk_row_index != group_count[1:0]) fail("packed row out of order");
      group_rows[256*group_count +: 256] = dut.u_encoder.pk_row;
      group_count++;
      if (dut.u_encoder.pk_last === 1'b1) begin
        packed_groups.push_back(group_rows);
        packed_counts.push_back(group_count);
        group_count = 0;
      end
    end
    while (awaiting_rows.size() != 0 && packed_groups.size() != 0) begin
      seq = awaiting_rows.pop_front();
      b_rows[seq] = packed_groups.pop_front();
      if (packed_counts.pop_front() != (b_ratio[seq] ? 2 : 4)) fail("packed row count does not match the ratio");
      b_paired[seq] = 1;
      b_paired_edge[seq] = edge_num;
    end

    // output queue reads
    if (dut.u_output_queue.u_bank0.ren === 1'b1) begin
      bit [6:0] raddr = dut.u_output_queue.u_bank0.raddr;
      if (read_seq >= 0) begin
        if (raddr[1:0] != read_next_row[1:0] || oq_block[raddr[5:2]] != read_seq) fail("output queue rows not read back to back");
        read_next_row++;
        if (read_next_row == read_rows) read_seq = -1;
      end else begin
        seq = oq_block[raddr[5:2]];
        if (raddr[1:0] != 2'd0) fail("block read does not start at row 0");
        if (seq < 0 || !b_paired[seq]) fail("output queue read of a block not packed");
        else begin
          b_commit_edge[seq] = edge_num;
          read_seq = seq;
          read_next_row = 1;
          read_rows = b_ratio[seq] ? 2 : 4;
        end
      end
    end else if (read_seq >= 0) begin
      fail("output queue read stopped inside a block");
      read_seq = -1;
    end

    // skip and drop decisions
    if (dut.u_commit.push_valid === 1'b1) begin
      push_t p;
      p.id = dut.u_commit.push_entry[10:0];
      p.drop = dut.u_commit.push_entry[11];
      p.at = edge_num;
      pushes.push_back(p);
      seq = id_block[p.id];
      if (seq >= 0) b_flag_pushed[seq] = 1;
    end

    // reports, loaded one edge before they are seen
    if (rpt_valid === 1'b1) begin
      int decision;
      seq = id_block[rpt_id];
      checks++;
      if (seq < 0 || b_reported[seq] || b_dead[seq]) begin
        fail($sformatf("report for id %0d not in flight", rpt_id));
      end else if (rpt_kind == RPT_COMMIT) begin
        decision = edge_num - 1;
        n_commit++;
        if (b_ratio[seq]) n_commit_quarter++;
        if (b_commit_edge[seq] != decision) fail($sformatf("commit report at edge %0d, first row read at %0d", decision, b_commit_edge[seq]));
        if (decision - b_paired_edge[seq] < pack_commit_min) pack_commit_min = decision - b_paired_edge[seq];
        if (rpt_ratio !== b_ratio[seq]) fail("commit ratio");
        if (cancelled_before(seq, decision)) fail($sformatf("block %0d committed after a snoop that must cancel it", seq));
        for (int r = 0; r < (b_ratio[seq] ? 2 : 4); r++) begin
          wr_t w;
          w.at = decision + 2 + r;
          w.seq = seq;
          w.row = r;
          w.rows = b_ratio[seq] ? 2 : 4;
          expected_wr.push_back(w);
        end
        if (trial_target == seq) begin
          if (decision != trial_commit_predicted) fail($sformatf("credit to commit latency: commit at %0d, expected %0d", decision, trial_commit_predicted));
          trial_results[trial_offset][0]++;
          trial_target = -1;
        end
        note_table_snoops(seq, 0);
        b_reported[seq] = 1;
      end else if (rpt_kind == RPT_SKIP || rpt_kind == RPT_DROP) begin
        if (pushes.size() == 0) begin
          fail("skip or drop report without a decision");
          decision = edge_num - 1;
        end else begin
          push_t p = pushes.pop_front();
          if (p.id != rpt_id || p.drop != (rpt_kind == RPT_DROP)) fail("skip and drop reports out of order");
          decision = p.at;
          if (edge_num - 1 - decision < decision_report_min) decision_report_min = edge_num - 1 - decision;
          if (edge_num - 1 - decision > decision_report_max) decision_report_max = edge_num - 1 - decision;
        end
        if (rpt_ratio !== 1'b0) fail("ratio set on a skip or drop");
        if (rpt_kind == RPT_SKIP) begin
          if (!(b_bad[seq] || (b_selected[seq] && b_skip[seq]))) fail($sformatf("block %0d skipped for no reason", seq));
          if (cancelled_before(seq, decision)) fail($sformatf("block %0d skipped, but a snoop cancelled it", seq));
          if (b_bad[seq]) n_skip_header++;
          else n_skip_encoder++;
        end else begin
          if (!cancelled_before(seq, decision)) fail($sformatf("block %0d dropped with no snoop", seq));
          n_drop++;
          if (b_paired[seq]) n_drop_queue++;
          else if (b_selected[seq]) n_drop_select++;
          else n_drop_intake++;
        end
        note_table_snoops(seq, rpt_kind == RPT_DROP);
        if (trial_target == seq) begin
          trial_results[trial_offset][1]++;
          trial_target = -1;
        end
        b_reported[seq] = 1;
      end else begin
        fail("report of kind 0");
      end
    end

    // own write lane
    if (wr_out_valid[0] === 1'b1) begin
      if (expected_wr.size() == 0) begin
        fail("block write with no commit");
      end else begin
        wr_t w = expected_wr.pop_front();
        checks++;
        if (w.at != edge_num) fail($sformatf("row %0d of block %0d left at edge %0d, expected %0d", w.row, w.seq, edge_num - 1, w.at - 1));
        if (wr_out_addr[35:0] != b_addr[w.seq]) fail("block write address");
        if (wr_out_beat[1:0] != w.row[1:0]) fail("block write beat");
        if (wr_out_last[0] != (w.row == w.rows - 1)) fail("block write last");
        if (wr_out_data[255:0] != b_rows[w.seq][256*w.row +: 256]) fail("block write data");
      end
      beats_sent++;
      if (beats_sent > credits_given) fail("block write beat without a credit");
      credit_due.push_back(edge_num + $urandom_range(credit_delay_max, 1));
    end else if (expected_wr.size() != 0 && expected_wr[0].at <= edge_num) begin
      fail("block write row missing");
      void'(expected_wr.pop_front());
    end

    // slot release
    if (slot_free_valid === 1'b1) begin
      int s = slot_free_slot;
      seq = slot_block[s];
      checks++;
      if (seq < 0) begin
        fail("free slot released");
      end else begin
        if (b_writes[seq] != 8) fail("slot released before all its beats");
        if (!(b_accepted[seq] || b_flag_pushed[seq])) fail("slot released before the block was read or reported");
        if (b_accepted[seq] && last_row_read[s] != edge_num - 1) fail("slot release not at the edge of its last read");
        slot_block[s] = -1;
      end
    end

    // passing lanes
    if (edge_num > reset_release + 2 && !(edge_num >= reset_start + 2 && edge_num <= reset_start + 9)) lane_check();

    // no unknown control output
    if ($isunknown({rpt_valid, rpt_kind, slot_free_valid, wr_out_valid, rd_out_valid, cr_out, scan_out})) fail("unknown control output");
    if (rpt_valid === 1'b1 && $isunknown({rpt_id, rpt_ratio})) fail("unknown report fields");
    if (slot_free_valid === 1'b1 && $isunknown(slot_free_slot)) fail("unknown free slot");
  endtask

  task automatic lane_check();
    if (rd_out_valid !== hist_rd_valid[1]) fail("read lane valid");
    for (int l = 0; l < 3; l++) begin
      if (hist_rd_valid[1][l] && (rd_out_data[256*l +: 256] !== hist_rd_data[1][256*l +: 256] ||
          rd_out_slot[4*l +: 4] !== hist_rd_slot[1][4*l +: 4] || rd_out_beat[3*l +: 3] !== hist_rd_beat[1][3*l +: 3] ||
          rd_out_hdr[4*l +: 4] !== hist_rd_hdr[1][4*l +: 4])) fail("read lane data");
      if (hist_wr_valid[1][l] && (wr_out_data[256*(l+1) +: 256] !== hist_wr_data[1][256*l +: 256] ||
          wr_out_addr[36*(l+1) +: 36] !== hist_wr_addr[1][36*l +: 36] || wr_out_beat[2*(l+1) +: 2] !== hist_wr_beat[1][2*l +: 2] ||
          wr_out_last[l+1] !== hist_wr_last[1][l])) fail("write lane data");
    end
    if (wr_out_valid[3:1] !== hist_wr_valid[1]) fail("write lane valid");
    if (cr_out !== hist_cr[1]) fail("credit lane");

  endtask

  // ---------------------------------------------------------------- stimulus
  task automatic drive_lanes();
    reg [2:0]   v;
    reg [767:0] d;
    reg [107:0] a;
    for (int k = 0; k < 24; k++) d[32*k +: 32] = $urandom;
    v = $urandom_range(7, 0);
    rd_in_valid[3:1] <= v;
    rd_in_data[1023:256] <= d;
    rd_in_slot[15:4] <= $urandom;
    rd_in_beat[11:3] <= $urandom;
    rd_in_hdr[15:4] <= $urandom;
    for (int k = 0; k < 24; k++) d[32*k +: 32] = $urandom;
    for (int k = 0; k < 4; k++) a[27*k +: 27] = $urandom;
    v = $urandom_range(7, 0);
    wr_in_valid <= v;
    wr_in_data <= d;
    wr_in_addr <= a;
    wr_in_beat <= $urandom;
    wr_in_last <= $urandom;
    cr_in[3:1] <= $urandom_range(7, 0);
  endtask

  // history of the non-blocking values, read back after they land
  always @(negedge clk) begin
    hist_rd_valid[1] = hist_rd_valid[0];
    hist_rd_data[1] = hist_rd_data[0];
    hist_rd_slot[1] = hist_rd_slot[0];
    hist_rd_beat[1] = hist_rd_beat[0];
    hist_rd_hdr[1] = hist_rd_hdr[0];
    hist_wr_valid[1] = hist_wr_valid[0];
    hist_wr_data[1] = hist_wr_data[0];
    hist_wr_addr[1] = hist_wr_addr[0];
    hist_wr_beat[1] = hist_wr_beat[0];
    hist_wr_last[1] = hist_wr_last[0];
    hist_cr[1] = hist_cr[0];
    hist_rd_valid[0] = rd_in_valid[3:1];
    hist_rd_data[0] = rd_in_data[1023:256];
    hist_rd_slot[0] = rd_in_slot[15:4];
    hist_rd_beat[0] = rd_in_beat[11:3];
    hist_rd_hdr[0] = rd_in_hdr[15:4];
    hist_wr_valid[0] = wr_in_valid;
    hist_wr_data[0] = wr_in_data;
    hist_wr_addr[0] = wr_in_addr;
    hist_wr_beat[0] = wr_in_beat;
    hist_wr_last[0] = wr_in_last;
    hist_cr[0] = cr_in[3:1];
  end

  task automatic new_block(int slot);
    int seq = block_count++;
    bit [2047:0] data;
    bit [31:0] hdr = 0;
    int spread [4];
    bit [31:0] anchor;
    // pixels near the anchor, so that the encoder sees every outcome
    for (int c = 0; c < 4; c++) begin
      case ($urandom_range(7, 0))
        0, 1: spread[c] = 0;
        2, 3: spread[c] = 1;
        4: spread[c] = 3;
        5: spread[c] = 7;
        6: spread[c] = 15;
        default: spread[c] = 127;
      endcase
    end
    anchor = {$urandom_range(65535, 0), seq[15:0]};
    for (int k = 0; k < 64; k++) begin
      for (int c = 0; c < 4; c++) begin
        int delta = $urandom_range(2 * spread[c], 0) - spread[c];
        data[32*k + 8*c +: 8] = anchor[8*c +: 8] + delta;
      end
    end
    data[31:0] = anchor;
    b_addr[seq] = next_addr;
    next_addr = fresh_address();
    b_id[seq] = seq % 2048;
    b_slot[seq] = slot;
    b_data[seq] = data;
    b_bad[seq] = 0;
    if ($urandom_range(999, 0) < bad_header_per_mille) begin
      int beat = $urandom_range(7, 0);
      hdr[4*beat +: 4] = $urandom_range(15, 1);
      b_bad[seq] = 1;
    end
    b_hdr[seq] = hdr;
    b_table_edge[seq] = edge_num + 1;
    b_writes[seq] = 0;
    b_done_edge[seq] = -1;
    b_done_order[seq] = -1;
    b_commit_edge[seq] = -1;
    if (id_block[b_id[seq]] >= 0 && !b_reported[id_block[b_id[seq]]] && !b_dead[id_block[b_id[seq]]]) fail("id reused in flight");
    id_block[b_id[seq]] = seq;
    slot_block[slot] = seq;
    just_dispatched = seq;
    disp_valid <= 1'b1;
    disp_slot <= slot;
    disp_id <= b_id[seq];
    disp_addr <= b_addr[seq];
    for (int y = 0; y < 8; y++) begin
      beat_t p;
      p.seq = seq;
      p.beat = y;
      p.ready = edge_num + 2 + (mode == 2 ? 2 + y : $urandom_range(l2_delay_max, 2));
      pending_beats.push_back(p);
    end
  endtask

  function automatic int pick_free_slot();
    for (int s = 0; s < 16; s++) if (slot_block[s] < 0) return s;
    return -1;
  endfunction

  int just_dispatched;

  task automatic drive();
    just_dispatched = -1;
    disp_valid <= 1'b0;
    rd_in_valid[0] <= 1'b0;
    snp_valid <= 1'b0;
    cr_in[0] <= 1'b0;
    drive_lanes();

    // reset sequencing
    if (reset_request) begin
      reset_request = 0;
      reset_start = edge_num;
      rst <= 1'b1;
    end
    if (rst === 1'b1 && reset_start >= 0 && edge_num == reset_start + 6) begin
      rst <= 1'b0;
      reset_release = edge_num;
    end
    if (edge_num == reset_start + 2) flush_model();
    if (edge_num >= reset_start && edge_num <= reset_start + 6) return;

    // first cycle that the slice is out of reset
    if (edge_num == reset_release + 1 && first_dispatch_after_reset) begin
      int s = pick_free_slot();
      new_block(s);
      first_dispatch_after_reset = 0;
    end else if ((mode == 0 || mode == 1 || mode == 2) && $urandom_range(99, 0) < dispatch_percent) begin
      int s = pick_free_slot();
      if (s >= 0 && block_count < MAXB) new_block(s);
    end

    // L2 returns
    if (pending_beats.size() != 0 && (mode == 2 || $urandom_range(99, 0) < beat_percent)) begin
      int choice = -1;
      int seen = 0;
      for (int k = 0; k < pending_beats.size(); k++) begin
        if (pending_beats[k].ready <= edge_num) begin
          seen++;
          if (mode == 2) begin
            choice = k;
            break;
          end
          if ($urandom_range(seen - 1, 0) == 0) choice = k;
        end
      end
      if (choice >= 0) begin
        beat_t p = pending_beats[choice];
        write_t w;
        pending_beats.delete(choice);
        rd_in_valid[0] <= 1'b1;
        rd_in_data[255:0] <= b_data[p.seq][256*p.beat +: 256];
        rd_in_slot[3:0] <= b_slot[p.seq];
        rd_in_beat[2:0] <= p.beat;
        rd_in_hdr[3:0] <= b_hdr[p.seq][4*p.beat +: 4];
        w.at = edge_num + 2;
        w.seq = p.seq;
        w.beat = p.beat;
        expected_writes.push_back(w);
      end
    end

    // snoops
    if (mode == 1) begin
      if (trial_target >= 0 && edge_num == trial_snoop_edge) begin
        snp_valid <= 1'b1;
        snp_addr <= b_addr[trial_target];
        snoop_edges[b_addr[trial_target]].push_back(edge_num + 1);
      end
    end else if (mode != 4 && $urandom_range(99, 0) < snoop_percent) begin
      bit [35:0] a;
      int pick = $urandom_range(11, 0);
      if (pick >= 10 && encode_order.size() != 0) begin
        a = b_addr[encode_order[0]];
      end else if (pick >= 10 && oq_order.size() != 0) begin
        a = b_addr[oq_order[$]];
      end else if (pick < 5) begin
        int candidates [$];
        for (int i = (block_count > 64 ? block_count - 64 : 0); i < block_count; i++) begin
          if (!b_reported[i] && !b_dead[i]) candidates.push_back(i);
        end
        if (candidates.size() != 0) a = b_addr[candidates[$urandom_range(candidates.size() - 1, 0)]];
        else a = fresh_address();
      end else if (pick < 6) begin
        a = next_addr;
      end else if (pick < 7 && just_dispatched >= 0) begin
        a = b_addr[just_dispatched];
      end else begin
        a = {$urandom, $urandom};
      end
      snp_valid <= 1'b1;
      snp_addr <= a;
      snoop_edges[a].push_back(edge_num + 1);
    end else if (mode != 4 && $urandom_range(1, 0) == 0) begin
      bit [35:0] a = {$urandom, $urandom};
      snp_valid <= 1'b1;
      snp_addr <= a;
      snoop_edges[a].push_back(edge_num + 1);
    end

    // credits: the pool comes back after reset, then one per beat
    if (edge_num == reset_release + 16) begin
      for (int k = 0; k < BLK_CREDITS; k++) credit_due.push_back(edge_num + k);
    end
    if (mode == 1 && trial_target >= 0) begin
      if (edge_num >= trial_pulse_first && edge_num <= trial_pulse_last) begin
        if (credit_due.size() == 0) fail("offset trial: no credit owed");
        credit_due.sort();
        void'(credit_due.pop_front());
        cr_in[0] <= 1'b1;
        credits_given++;
      end
    end else if (!credit_hold && credit_due.size() != 0) begin
      credit_due.sort();
      if (credit_due[0] <= edge_num) begin
        void'(credit_due.pop_front());
        cr_in[0] <= 1'b1;
        credits_given++;
      end
    end
  endtask

  int edge_limit = 400000;

  always @(posedge clk) begin
    edge_num++;
    if (edge_num > edge_limit || errors > 200) begin
      $error("stopped at edge %0d with %0d errors", edge_num, errors);
      $finish;
    end
    if (monitors_on) monitor();
    drive();
  end

  // ---------------------------------------------------------------- sequence
  int blocks_random = 2500;
  int trials_per_offset = 4;

  task automatic wait_edges(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic int unreported();
    int n = 0;
    for (int i = 0; i < block_count; i++) if (!b_reported[i] && !b_dead[i]) n++;
    return n;
  endfunction

  task automatic drain(int limit);
    int start = edge_num;
    mode = 3;
    while (unreported() != 0 && edge_num - start < limit) wait_edges(1);
    if (unreported() != 0) fail($sformatf("%0d blocks never reported", unreported()));
  endtask

  // hold credits until the oldest encoded block waits for them, then return
  // exactly what it needs and snoop it at a chosen offset from the commit
  task automatic offset_trial(int offset);
    int quiet = 0;
    int target = -1;
    int rows;
    int available;
    int start;
    credit_hold = 1;
    mode = 1;
    start = edge_num;
    while (edge_num - start < 3000) begin
      wait_edges(1);
      if (wr_out_valid[0] === 1'b1 || expected_wr.size() != 0) quiet = 0;
      else quiet++;
      target = -1;
      while (oq_order.size() != 0 && (b_reported[oq_order[0]] || b_dead[oq_order[0]])) void'(oq_order.pop_front());
      if (oq_order.size() != 0) begin
        int i = oq_order[0];
        if (b_paired[i] && b_commit_edge[i] < 0 && !cancelled_before(i, edge_num + 1)) target = i;
      end
      if (quiet > 12 && target >= 0 && edge_num - b_paired_edge[target] > 4) break;
    end
    if (target < 0) begin
      fail("offset trial found no block");
      credit_hold = 0;
      return;
    end
    rows = b_ratio[target] ? 2 : 4;
    available = credits_given - beats_sent;
    if (available >= rows) begin
      fail("offset trial: block waits with credits in hand");
      credit_hold = 0;
      return;
    end
    trial_pulse_first = edge_num + 8;
    trial_pulse_last = trial_pulse_first + (rows - available) - 1;
    trial_commit_predicted = trial_pulse_last + 3;
    trial_offset = offset;
    trial_snoop_edge = trial_commit_predicted + offset - 1;
    trial_target = target;
    start = edge_num;
    while (trial_target >= 0 && edge_num - start < 200) wait_edges(1);
    if (trial_target >= 0) begin
      fail("offset trial block never reported");
      trial_target = -1;
    end
    credit_hold = 0;
    mode = 0;
  endtask

  initial begin
    automatic int offset_low = -6;
    automatic int offset_high = 3;
    automatic bit stall = 0;
    void'($value$plusargs("blocks=%d", blocks_random));
    void'($value$plusargs("trials=%d", trials_per_offset));
    void'($value$plusargs("edges=%d", edge_limit));
    stall = $test$plusargs("stall");
`ifdef STUB_ENCODER
    dut.u_encoder.stall_enable = stall;
`endif
    for (int s = 0; s < 16; s++) begin
      slot_block[s] = -1;
      oq_block[s] = -1;
    end
    for (int i = 0; i < 2048; i++) id_block[i] = -1;
    for (int i = 0; i < MAXB; i++) begin
      b_reported[i] = 0;
      b_dead[i] = 0;
      b_accepted[i] = 0;
      b_encoded[i] = 0;
      b_selected[i] = 0;
      b_paired[i] = 0;
      b_flag_pushed[i] = 0;
    end
    for (int k = 0; k < 2; k++) begin
      hist_rd_valid[k] = 0;
      hist_wr_valid[k] = 0;
      hist_cr[k] = 0;
    end
    next_addr = fresh_address();
    rst = 1'b1;
    scan_en = 1'b0;
    scan_in = 6'b0;
    disp_valid = 1'b0;
    snp_valid = 1'b0;
    rd_in_valid = 4'b0;
    wr_in_valid = 3'b0;
    cr_in = 4'b0;
    mode = 4;
    wait_edges(8);
    rst = 1'b0;
    reset_release = edge_num;
    wait_edges(2);
    monitors_on = 1;

    // random traffic with a core reset in the middle
    mode = 0;
    while (block_count < blocks_random / 2) wait_edges(1);
    reset_request = 1;
    first_dispatch_after_reset = 1;
    wait_edges(12);
    while (block_count < blocks_random) wait_edges(1);
    drain(20000);

    // snoops at every offset around a commit
    for (int t = 0; t < trials_per_offset; t++) begin
      for (int o = offset_low; o <= offset_high; o++) begin
        offset_trial(o);
      end
    end
    drain(20000);

    // sustained stream, beats in order
    credit_delay_max = 4;
    snoop_percent = 0;
    bad_header_per_mille = 0;
    dispatch_percent = 100;
    mode = 2;
    stream_blocks = 0;
    last_accept_edge = -1;
    while (stream_blocks < 200) wait_edges(1);
    drain(20000);
    mode = 4;
    wait_edges(20);

    $display("blocks %0d: commits %0d, header skips %0d, encoder skips %0d, drops %0d (intake %0d, mode select %0d, output queue %0d)",
             block_count, n_commit, n_skip_header, n_skip_encoder, n_drop, n_drop_intake, n_drop_select, n_drop_queue);
    $display("commits at 4:1 %0d, at 2:1 %0d", n_commit_quarter, n_commit - n_commit_quarter);
    $display("encoder refusals at a first beat %0d", refusals);
    $display("last beat at the encoder to mode select: %0d to %0d edges", select_lat_min, select_lat_max);
    $display("most blocks inside the encoder %0d, most output queue slots held %0d", encode_count_max, queue_used_max);
    $display("snoop one edge before the table load: %0d kept, %0d dropped; at the table load: %0d kept, %0d dropped",
             snoop_before_table[0], snoop_before_table[1], snoop_at_table[0], snoop_at_table[1]);
    $display("last packed row to commit: at least %0d edges", pack_commit_min);
    $display("skip or drop decision to report register: %0d to %0d edges", decision_report_min, decision_report_max);
    $display("intake writes checked at slice edge +2 (port edge 6): %0d", lat_write_checked);
    $display("8th beat written to first beat at the encoder: %0d to %0d edges", lat_complete_min, lat_complete_max);
    $display("stream: %0d blocks in %0d cycles, %0d.%02d cycles a block, shortest gap %0d",
             stream_blocks, stream_last_edge - stream_first_edge, (stream_last_edge - stream_first_edge) / (stream_blocks - 1),
             ((stream_last_edge - stream_first_edge) * 100 / (stream_blocks - 1)) % 100, accept_gap_min);
    foreach (stream_gaps[g]) $display("stream gap %0d cycles: %0d times", g, stream_gaps[g]);
    $display("stream refusals %0d", stream_refusals);
    for (int o = offset_low; o <= offset_high; o++) begin
      $display("snoop at slice register edge C%s%0d: committed %0d, dropped %0d", o < 0 ? "" : "+", o,
               trial_results.exists(o) ? trial_results[o][0] : 0, trial_results.exists(o) ? trial_results[o][1] : 0);
      if (!trial_results.exists(o)) fail("offset not tried");
      else if (o <= -1 && trial_results[o][0] != 0) fail("commit after a cancelling snoop");
      else if (o >= 0 && trial_results[o][1] != 0) fail("drop after a late snoop");
    end
    if (!stall && stream_blocks > 1 && (stream_last_edge - stream_first_edge) > (stream_blocks - 1) * BLOCK_BEATS * 105 / 100) fail("stream below the full rate");
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
