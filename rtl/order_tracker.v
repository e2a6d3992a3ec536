module order_tracker
  import dcc_pkg::*;
(
  input          clk,
  input          rst,
  input          scan_en,

  input  [7:0]   retire_time,
  input  [15:0]  writeout_age,

  input          lk_valid,
  output         lk_ready,
  input  [35:0]  lk_addr,
  input  [38:0]  lk_line_addr,
  input  [2:0]   lk_surface,
  output         lk_resp_valid,
  output [1:0]   lk_resp_kind,
  output [10:0]  lk_resp_id,

  input  [3:0]   rpt_valid,
  input  [7:0]   rpt_kind,
  input  [43:0]  rpt_id,
  input  [3:0]   rpt_ratio,

  input          rb_snoop_valid,
  input  [35:0]  rb_snoop_addr,
  output         snp_valid,
  output [35:0]  snp_addr,
  output         rb_snoop_hit,
  output [3:0]   rb_snoop_hdr,

  output         wc_hdr_valid,
  output [255:0] wc_hdr_data,
  output [38:0]  wc_hdr_addr,
  output [63:0]  wc_hdr_mask,
  input          wc_hdr_credit,

  input          flush_req,
  output         flush_done,
  output         idle,
  output         resolve_event,

  output [2:0]   ev_rebuilt_2to1,
  output [2:0]   ev_rebuilt_4to1,
  output [2:0]   ev_skipped,
  output [2:0]   ev_cancelled,
  output         ev_header_hit
);

  localparam logic [1:0] KIND_DISPATCH = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;
  localparam logic [1:0] KIND_RETRY = 2'd3;

  // the header line address already carries the surface
  /* verilator lint_off UNUSEDSIGNAL */
  wire [2:0] surface_unused = lk_surface;
  /* verilator lint_on UNUSEDSIGNAL */

  integer i;
  integer k;

  // receive registers
  reg  [3:0]  report_valid;
  reg  [7:0]  report_kind;
  reg  [43:0] report_id;
  reg  [3:0]  report_ratio;

  always @(posedge clk) begin
    if (rst) begin
      report_valid <= 4'd0;
      report_kind <= 8'd0;
      report_id <= 44'd0;
      report_ratio <= 4'd0;
    end else begin
      report_valid <= rpt_valid;
      report_kind <= rpt_kind;
      report_id <= rpt_id;
      report_ratio <= rpt_ratio;
    end
  end

  reg  [3:0]  report_commit;
  reg  [3:0]  report_skip;
  reg  [3:0]  report_drop;
  reg  [31:0] report_entry [0:3];
  reg  [31:0] commit_entries;

  always @(*) begin
    commit_entries = 32'd0;
    for (k = 0; k < 4; k = k + 1) begin
      report_commit[k] = report_valid[k] & (report_kind[2*k +: 2] == RPT_COMMIT);
      report_skip[k] = report_valid[k] & (report_kind[2*k +: 2] == RPT_SKIP);
      report_drop[k] = report_valid[k] & (report_kind[2*k +: 2] == RPT_DROP);
      report_entry[k] = {32{report_valid[k]}} & (32'd1 << report_id[11*k+6 +: 5]);
      commit_entries = commit_entries | ({32{report_commit[k]}} & report_entry[k]);
    end
  end

  // counter events
  reg [2:0] rebuilt_2to1;
  reg [2:0] rebuilt_4to1;
  reg [2:0] skipped;
  reg [2:0] cancelled;

  always @(posedge clk) begin
    if (rst) begin
      rebuilt_2to1 <= 3'd0;
      rebuilt_4to1 <= 3'd0;
      skipped <= 3'd0;
      cancelled <= 3'd0;
    end else begin
      rebuilt_2to1 <= {2'd0, report_commit[0] & ~report_ratio[0]} + {2'd0, report_commit[1] & ~report_ratio[1]}
                    + {2'd0, report_commit[2] & ~report_ratio[2]} + {2'd0, report_commit[3] & ~report_ratio[3]};
      rebuilt_4to1 <= {2'd0, report_commit[0] & report_ratio[0]} + {2'd0, report_commit[1] & report_ratio[1]}
                    + {2'd0, report_commit[2] & report_ratio[2]} + {2'd0, report_commit[3] & report_ratio[3]};
      skipped <= {2'd0, report_skip[0]} + {2'd0, report_skip[1]} + {2'd0, report_skip[2]} + {2'd0, report_skip[3]};
      cancelled <= {2'd0, report_drop[0]} + {2'd0, report_drop[1]} + {2'd0, report_drop[2]} + {2'd0, report_drop[3]};
    end
  end

  assign ev_rebuilt_2to1 = rebuilt_2to1;
  assign ev_rebuilt_4to1 = rebuilt_4to1;
  assign ev_skipped = skipped;
  assign ev_cancelled = cancelled;

  // tracker entries
  reg  [31:0]  entry_valid;
  wire [959:0] entry_lines;
  reg  [31:0]  entry_overflow;
  reg  [6:0]   busy_count [0:31];
  reg  [2:0]   commit_timer [0:31];
  reg  [7:0]   join_timer [0:31];
  wire [31:0]  link_valid;
  wire [159:0] link_index;

  // snoop port register, also the slices' snoop source
  reg         snoop_valid_1;
  reg  [35:0] snoop_addr_1;

  always @(posedge clk) begin
    if (rst) begin
      snoop_valid_1 <= 1'b0;
      snoop_addr_1 <= 36'd0;
    end else begin
      snoop_valid_1 <= rb_snoop_valid;
      snoop_addr_1 <= rb_snoop_addr;
    end
  end

  assign snp_valid = snoop_valid_1;
  assign snp_addr = snoop_addr_1;

  // snoop stage 1: entry search
  wire [31:0] snoop_found;
  wire [31:0] snoop_entries_1 = snoop_found & {32{snoop_valid_1}};
  reg  [4:0]  snoop_index_1;

  line_match u_snoop_entries (
    .lines(entry_lines),
    .enables(entry_valid),
    .key(snoop_addr_1[35:6]),
    .hits(snoop_found)
  );

  always @(*) begin
    snoop_index_1 = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (snoop_found[i]) begin
        snoop_index_1 = snoop_index_1 | i[4:0];
      end
    end
  end

  reg         snoop_valid_2;
  reg  [35:0] snoop_addr_2;
  reg  [31:0] snoop_entries_2;
  reg         snoop_tracked_2;
  reg  [4:0]  snoop_index_2;
  reg         snoop_same_2;

  // the snoop ahead acts on the tracker after this one reads it
  wire snoop_same_1 = snoop_valid_2 & (snoop_addr_1 == snoop_addr_2);

  always @(posedge clk) begin
    if (rst) begin
      snoop_valid_2 <= 1'b0;
      snoop_entries_2 <= 32'd0;
      snoop_tracked_2 <= 1'b0;
      snoop_same_2 <= 1'b0;
    end else begin
      snoop_valid_2 <= snoop_valid_1;
      snoop_entries_2 <= snoop_entries_1;
      snoop_tracked_2 <= |snoop_entries_1;
      snoop_same_2 <= snoop_same_1;
    end
    snoop_addr_2 <= snoop_addr_1;
    snoop_index_2 <= snoop_index_1;
  end

  // snoop stage 2: block state and the reports received at the last edge
  wire [1:0]  snoop_state;
  wire [10:0] snoop_id_2 = {snoop_index_2, snoop_addr_2[5:0]};
  reg         dispatch_valid;
  reg  [10:0] dispatch_id;
  reg  [3:0]  early_hit;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      early_hit[k] = report_valid[k] & (report_id[11*k +: 11] == snoop_id_2);
    end
  end

  reg         snoop_valid_3;
  reg  [35:0] snoop_addr_3;
  reg         snoop_tracked_3;
  reg  [4:0]  snoop_index_3;
  reg  [1:0]  snoop_state_3;
  reg         early_commit_3;
  reg         early_ratio_3;
  reg         early_report_3;
  reg         snoop_same_3;
  reg         dispatched_3;

  always @(posedge clk) begin
    if (rst) begin
      snoop_valid_3 <= 1'b0;
      snoop_tracked_3 <= 1'b0;
      snoop_state_3 <= 2'd0;
      early_commit_3 <= 1'b0;
      early_ratio_3 <= 1'b0;
      early_report_3 <= 1'b0;
      snoop_same_3 <= 1'b0;
      dispatched_3 <= 1'b0;
    end else begin
      snoop_valid_3 <= snoop_valid_2;
      snoop_tracked_3 <= snoop_tracked_2;
      snoop_state_3 <= snoop_state;
      early_commit_3 <= |(early_hit & report_commit);
      early_ratio_3 <= |(early_hit & report_commit & report_ratio);
      early_report_3 <= |early_hit;
      snoop_same_3 <= snoop_same_2;
      dispatched_3 <= dispatch_valid & (dispatch_id == snoop_id_2);
    end
    snoop_addr_3 <= snoop_addr_2;
    snoop_index_3 <= snoop_index_2;
  end

  // snoop stage 3: combine with the reports received at this edge
  wire [10:0] snoop_id_3 = {snoop_index_3, snoop_addr_3[5:0]};
  reg  [3:0]  late_hit;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      late_hit[k] = report_valid[k] & (report_id[11*k +: 11] == snoop_id_3);
    end
  end

  wire late_commit = |(late_hit & report_commit);
  wire late_ratio = |(late_hit & report_commit & report_ratio);
  wire late_report = |late_hit;
  wire tracker_hit = snoop_tracked_3 & ((~snoop_same_3 & (snoop_state_3[1] | early_commit_3)) | late_commit);
  wire tracker_ratio = late_commit ? late_ratio : (early_commit_3 ? early_ratio_3 : snoop_state_3[0]);
  wire block_busy = snoop_tracked_3 & ((snoop_state_3 == 2'b01) | dispatched_3) & ~early_report_3 & ~late_report;

  wire buffer_hit;
  wire buffer_ratio;
  wire snoop_hit = tracker_hit | buffer_hit;
  wire snoop_ratio = tracker_hit ? tracker_ratio : buffer_ratio;

  reg       response_hit;
  reg [3:0] response_code;

  always @(posedge clk) begin
    if (rst) begin
      response_hit <= 1'b0;
      response_code <= 4'd0;
    end else begin
      response_hit <= snoop_hit;
      response_code <= snoop_hit ? (snoop_ratio ? HDR_4TO1 : HDR_2TO1) : HDR_RAW;
    end
  end

  assign rb_snoop_hit = response_hit;
  assign rb_snoop_hdr = response_code;
  assign ev_header_hit = response_hit;

  // cancelled blocks
  wire cancel_present;
  wire cancel_full;
  wire cancel_removed;
  wire cancel_query_hit;
  reg  [35:0] lookup_addr;
  reg  [4:0]  lookup_index;

  cancel_list u_cancel_list (
    .clk(clk),
    .rst(rst),
    .insert_valid(block_busy),
    .insert_id(snoop_id_3),
    .insert_present(cancel_present),
    .full(cancel_full),
    .remove_valid(report_valid),
    .remove_id(report_id),
    .removed(cancel_removed),
    .query_id({lookup_index, lookup_addr[5:0]}),
    .query_hit(cancel_query_hit)
  );

  // a busy block that finds the list full marks its whole entry
  wire [31:0] overflow_set = {32{block_busy & cancel_full & ~cancel_present}} & (32'd1 << snoop_index_3);

  // lookup; the entries are searched for the incoming line in the accept cycle
  reg         lookup_busy;
  reg  [38:0] lookup_line_addr;
  reg  [31:0] lookup_match;
  wire        lookup_accept = lk_valid & lk_ready;
  wire        lookup_search;
  wire [29:0] search_line = lookup_busy ? lookup_addr[35:6] : lk_addr[35:6];
  wire [31:0] incoming_entries;
  reg         allocating;
  reg  [4:0]  allocating_index;
  reg         allocating_linked;
  reg  [4:0]  allocating_link;
  wire [31:0] allocating_onehot = {32{allocating}} & (32'd1 << allocating_index);
  wire [31:0] incoming_found = incoming_entries
                             | ({32{search_line == lookup_addr[35:6]}} & allocating_onehot);
  wire [31:0] lookup_found = lookup_match & entry_valid & {32{lookup_busy}};
  wire        lookup_tracked = |lookup_found;
  wire [5:0]  lookup_block = lookup_addr[5:0];

  line_match u_lookup_entries (
    .lines(entry_lines),
    .enables(entry_valid),
    .key(search_line),
    .hits(incoming_entries)
  );

  // an entry that retired after the search was merged into the buffer, so
  // both searches are made again
  assign lookup_search = lookup_accept | (lookup_busy & (|(lookup_match & ~entry_valid)));

  always @(*) begin
    lookup_index = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (lookup_found[i]) begin
        lookup_index = lookup_index | i[4:0];
      end
    end
  end

  // the lookup has the row port before a retire
  reg         retire_active;
  reg  [4:0]  retire_index;
  wire [31:0] retire_onehot = {32{retire_active}} & (32'd1 << retire_index);
  wire        lookup_uses_row = lookup_busy & lookup_tracked;
  wire [31:0] row_entry = lookup_found | (retire_onehot & {32{~lookup_uses_row}});
  wire [63:0] row_high;
  wire [63:0] row_low;
  wire [1:0]  lookup_state = {row_high[lookup_block], row_low[lookup_block]};

  wire buffer_lookup_ready;
  wire buffer_lookup_pending;
  wire buffer_lookup_linked;
  wire [4:0] buffer_lookup_link;
  wire entry_write_busy;

  wire [31:0] free_entries = ~entry_valid;
  wire [31:0] free_onehot = free_entries & (~free_entries + 32'd1);
  reg  [4:0]  free_index;

  always @(*) begin
    free_index = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (free_onehot[i]) begin
        free_index = free_index | i[4:0];
      end
    end
  end

  // every snoop sampled before the decision has taken effect
  wire lookup_snooped = (snoop_valid_1 & (snoop_addr_1 == lookup_addr))
                      | (snoop_valid_2 & (snoop_addr_2 == lookup_addr))
                      | (snoop_valid_3 & (snoop_addr_3 == lookup_addr));
  wire lookup_committed = lookup_tracked & lookup_state[1];
  wire lookup_in_flight = lookup_tracked & (lookup_state == 2'b01);
  wire lookup_cancelled = lookup_in_flight & (cancel_query_hit | (|(lookup_found & entry_overflow)));
  wire lookup_drop = lookup_committed | buffer_lookup_pending | (lookup_in_flight & ~lookup_cancelled);
  wire lookup_dispatch = ~lookup_drop & ~lookup_cancelled;
  wire lookup_allocate = lookup_dispatch & ~lookup_tracked;
  wire lookup_room = lookup_tracked | ((|free_entries) & ~entry_write_busy & ~allocating);
  wire lookup_decide = lookup_busy & ~lookup_search & ~lookup_snooped & ~dispatch_valid & buffer_lookup_ready
                     & (~lookup_dispatch | lookup_room);
  wire dispatch_fire = lookup_decide & lookup_dispatch;
  wire allocate_fire = lookup_decide & lookup_allocate;
  wire [4:0]  dispatch_index = lookup_tracked ? lookup_index : free_index;

  reg         response_valid;
  reg  [1:0]  response_kind;
  reg  [10:0] response_id;
  reg         hurry;

  always @(posedge clk) begin
    if (rst) begin
      lookup_busy <= 1'b0;
      lookup_match <= 32'd0;
      response_valid <= 1'b0;
      response_kind <= 2'd0;
      response_id <= 11'd0;
      hurry <= 1'b0;
      allocating <= 1'b0;
    end else begin
      lookup_busy <= lookup_accept | (lookup_busy & ~lookup_decide);
      if (lookup_search) begin
        lookup_match <= incoming_found;
      end
      response_valid <= lookup_decide;
      response_kind <= lookup_dispatch ? KIND_DISPATCH : (lookup_drop ? KIND_DROP : KIND_RETRY);
      response_id <= {dispatch_index, lookup_block};
      hurry <= lookup_busy & ~lookup_tracked & ~(|free_entries);
      allocating <= allocate_fire;
    end
    allocating_index <= free_index;
    allocating_linked <= buffer_lookup_linked;
    allocating_link <= buffer_lookup_link;
    if (lookup_accept) begin
      lookup_addr <= lk_addr;
      lookup_line_addr <= lk_line_addr;
    end
  end

  // no lookup is taken while the tracker is in reset
  reg lookup_open;

  always @(posedge clk) begin
    if (rst) begin
      lookup_open <= 1'b0;
    end else begin
      lookup_open <= 1'b1;
    end
  end

  assign lk_ready = lookup_open & ~lookup_busy;
  assign lk_resp_valid = response_valid;
  assign lk_resp_kind = response_kind;
  assign lk_resp_id = response_id;

  // a dispatch marks its block busy at the next free tracker write, and
  // counts in its entry from then on
  wire        snoop_clears = tracker_hit;
  reg         dispatch_fresh;
  wire [31:0] dispatch_entries = {32{dispatch_valid}} & (32'd1 << dispatch_id[10:6]);
  wire [31:0] dispatch_counted = {32{dispatch_fresh}} & dispatch_entries;
  wire        write_valid = snoop_clears | dispatch_valid;
  wire [10:0] write_id = snoop_clears ? snoop_id_3 : dispatch_id;

  always @(posedge clk) begin
    if (rst) begin
      dispatch_valid <= 1'b0;
      dispatch_fresh <= 1'b0;
      dispatch_id <= 11'd0;
    end else begin
      dispatch_valid <= dispatch_fire | (dispatch_valid & snoop_clears);
      dispatch_fresh <= dispatch_fire;
      if (~dispatch_valid) begin
        dispatch_id <= {dispatch_index, lookup_block};
      end
    end
  end

  // retire
  reg  [31:0] candidate;
  reg  [4:0]  retire_pointer;
  reg  [31:0] retire_clear;
  wire [31:0] pick_above = candidate & ~((32'd1 << retire_pointer) - 32'd1);
  wire [31:0] pick_from = (|pick_above) ? pick_above : candidate;
  wire [31:0] pick = pick_from & (~pick_from + 32'd1);
  reg  [4:0]  pick_index;

  always @(*) begin
    for (i = 0; i < 32; i = i + 1) begin
      candidate[i] = entry_valid[i] & (busy_count[i] == 7'd0) & (commit_timer[i] == 3'd0)
                   & ~commit_entries[i] & ~dispatch_entries[i] & ((join_timer[i] == 8'd0) | flush_req);
    end
    pick_index = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (pick[i]) begin
        pick_index = pick_index | i[4:0];
      end
    end
  end

  wire retire_still = |(retire_onehot & candidate);
  wire retire_row = ~lookup_uses_row;
  wire retire_conflict = (|(retire_onehot & (snoop_entries_1 | snoop_entries_2 | lookup_found)))
                       | (snoop_tracked_3 & (snoop_index_3 == retire_index));
  wire retire_clean = retire_still & ~retire_conflict & ~entry_write_busy & ~allocating;

  // the entry's line, link and whether it holds committed blocks are taken
  // once, in the cycle after the pick
  reg         retire_prepared;
  reg         retire_committed;
  reg  [29:0] retire_line;
  reg         retire_linked;
  reg  [4:0]  retire_link;
  wire        retire_prepare = retire_active & ~retire_prepared & retire_row;
  wire        free_only = retire_active & retire_prepared & ~retire_committed & retire_clean;
  wire        merge_done;
  wire        merge_abort;
  wire        retire_done = free_only | merge_done;
  wire        retire_end = retire_done | merge_abort | (retire_active & ~retire_still);

  always @(posedge clk) begin
    if (rst) begin
      retire_active <= 1'b0;
      retire_prepared <= 1'b0;
      retire_committed <= 1'b0;
      retire_index <= 5'd0;
      retire_pointer <= 5'd0;
      retire_clear <= 32'd0;
    end else begin
      if (retire_end) begin
        retire_active <= 1'b0;
        retire_prepared <= 1'b0;
        retire_pointer <= retire_index + 5'd1;
      end else if (~retire_active & (|candidate) & ~entry_write_busy & ~allocating) begin
        retire_active <= 1'b1;
        retire_index <= pick_index;
      end else if (retire_prepare) begin
        retire_prepared <= 1'b1;
        retire_committed <= |row_high;
      end
      retire_clear <= {32{retire_done}} & retire_onehot;
    end
  end

  always @(posedge clk) begin
    if (retire_prepare) begin
      for (i = 0; i < 32; i = i + 1) begin
        if (retire_onehot[i]) begin
          retire_line <= entry_lines[30*i +: 30];
          retire_linked <= link_valid[i];
          retire_link <= link_index[5*i +: 5];
        end
      end
    end
  end

  // entry state
  reg [2:0]  reports_here [0:31];
  reg [31:0] entry_drained;

  always @(*) begin
    for (i = 0; i < 32; i = i + 1) begin
      reports_here[i] = {2'd0, report_entry[0][i]} + {2'd0, report_entry[1][i]}
                      + {2'd0, report_entry[2][i]} + {2'd0, report_entry[3][i]};
      entry_drained[i] = (busy_count[i] == 7'd0);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= 32'd0;
      entry_overflow <= 32'd0;
    end else begin
      entry_valid <= (entry_valid & ~({32{retire_done}} & retire_onehot)) | allocating_onehot;
      entry_overflow <= ~allocating_onehot & ~entry_drained & (entry_overflow | overflow_set);
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < 32; i = i + 1) begin
      if (rst) begin
        busy_count[i] <= 7'd0;
        commit_timer[i] <= 3'd0;
        join_timer[i] <= 8'd0;
      end else begin
        busy_count[i] <= busy_count[i] + {6'd0, dispatch_counted[i]} - {4'd0, reports_here[i]};
        if (commit_entries[i]) begin
          commit_timer[i] <= 3'd7;
        end else if (commit_timer[i] != 3'd0) begin
          commit_timer[i] <= commit_timer[i] - 3'd1;
        end
        if (dispatch_entries[i]) begin
          join_timer[i] <= retire_time;
        end else if (hurry) begin
          join_timer[i] <= (join_timer[i] > 8'd16) ? join_timer[i] - 8'd16 : 8'd0;
        end else if (join_timer[i] != 8'd0) begin
          join_timer[i] <= join_timer[i] - 8'd1;
        end
      end
    end
  end

  // line and link of each entry, written at allocation on its own gated clock
  genvar e;
  generate
    for (e = 0; e < 32; e = e + 1) begin : g_entry
      wire        entry_clock;
      reg  [29:0] line;
      reg         linked;
      reg  [4:0]  link;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(allocating_onehot[e]),
        .test_enable(scan_en),
        .gclk(entry_clock)
      );

      always @(posedge entry_clock) begin
        line <= lookup_addr[35:6];
        linked <= allocating_linked;
        link <= allocating_link;
      end

      assign entry_lines[30*e +: 30] = line;
      assign link_valid[e] = linked;
      assign link_index[5*e +: 5] = link;
    end
  endgenerate

  tracker_blocks u_blocks (
    .clk(clk),
    .rst(rst),
    .report_valid(report_valid),
    .report_kind(report_kind),
    .report_id(report_id),
    .report_ratio(report_ratio),
    .write_valid(write_valid),
    .write_id(write_id),
    .write_busy(~snoop_clears),
    .entry_clear(retire_clear),
    .snoop_entry(snoop_entries_2),
    .snoop_block(snoop_addr_2[5:0]),
    .snoop_state(snoop_state),
    .row_entry(row_entry),
    .row_high(row_high),
    .row_low(row_low)
  );

  wire buffer_empty;

  header_buffer u_header_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .writeout_age(writeout_age),
    .flush(flush_req),
    .snoop_valid(snoop_valid_1),
    .snoop_line(snoop_addr_1[35:6]),
    .snoop_block(snoop_addr_1[5:0]),
    .snoop_hit(buffer_hit),
    .snoop_ratio(buffer_ratio),
    .lookup_accept(lookup_search),
    .lookup_line(search_line),
    .lookup_valid(lookup_busy),
    .lookup_block(lookup_block),
    .lookup_ready(buffer_lookup_ready),
    .lookup_pending(buffer_lookup_pending),
    .lookup_linked(buffer_lookup_linked),
    .lookup_link(buffer_lookup_link),
    .entry_write_valid(allocating),
    .entry_write_index(allocating_index),
    .entry_write_address(lookup_line_addr),
    .entry_write_busy(entry_write_busy),
    .merge_valid(retire_active & retire_prepared & retire_committed),
    .merge_allowed(retire_clean & retire_row),
    .merge_entry(retire_index),
    .merge_line(retire_line),
    .merge_committed(row_high),
    .merge_low(row_low),
    .merge_linked(retire_linked),
    .merge_link(retire_link),
    .merge_done(merge_done),
    .merge_abort(merge_abort),
    .wc_hdr_valid(wc_hdr_valid),
    .wc_hdr_data(wc_hdr_data),
    .wc_hdr_addr(wc_hdr_addr),
    .wc_hdr_mask(wc_hdr_mask),
    .wc_hdr_credit(wc_hdr_credit),
    .empty(buffer_empty)
  );

  // status
  reg status_idle;
  reg status_flush_done;
  reg resolved;

  always @(posedge clk) begin
    if (rst) begin
      status_idle <= 1'b0;
      status_flush_done <= 1'b0;
      resolved <= 1'b0;
    end else begin
      status_idle <= ~(|entry_valid) & ~allocating & buffer_empty & ~lookup_busy;
      status_flush_done <= flush_req & ~(|entry_valid) & ~allocating & buffer_empty & ~lookup_busy;
      resolved <= cancel_removed | (|(entry_overflow & (report_entry[0] | report_entry[1] | report_entry[2] | report_entry[3])));
    end
  end

  assign idle = status_idle;
  assign flush_done = status_flush_done;
  assign resolve_event = resolved;

endmodule
