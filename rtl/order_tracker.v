module order_tracker
  import dcc_pkg::*;
(
  input          clk,
  input          rst,
  input          scan_en,

  input  [7:0]   retire_time,
  input  [15:0]  writeout_age,
  input          remap,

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

  integer i;
  integer k;

  // Receive registers. The entry of each report is also kept decoded,
  // because it reaches every block of the entry in the state array.
  reg  [3:0]   report_valid;
  reg  [7:0]   report_kind;
  reg  [43:0]  report_id;
  reg  [3:0]   report_ratio;
  reg  [127:0] report_rows;

  always @(posedge clk) begin
    if (rst) begin
      report_valid <= 4'd0;
      report_kind <= 8'd0;
      report_id <= 44'd0;
      report_ratio <= 4'd0;
      report_rows <= 128'd0;
    end else begin
      report_valid <= rpt_valid;
      report_kind <= rpt_kind;
      report_id <= rpt_id;
      report_ratio <= rpt_ratio;
      for (k = 0; k < 4; k = k + 1) begin
        report_rows[32*k +: 32] <= {32{rpt_valid[k]}} & (32'd1 << rpt_id[11*k+6 +: 5]);
      end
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
      report_entry[k] = report_rows[32*k +: 32];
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
  reg  [31:0]  entry_stale;
  wire [95:0]  entry_surfaces;
  reg  [6:0]   busy_count [0:31];
  reg  [2:0]   commit_timer [0:31];
  reg  [7:0]   join_timer [0:31];
  wire [31:0]  link_valid;
  wire [159:0] link_index;

  // Snoop port register. A second copy drives the slices' snoop registers,
  // so that their long wires do not load the search, and the block is also
  // kept decoded for the column reads, one copy for the tracker and one for
  // the buffer.
  reg         snoop_valid_1;
  reg  [35:0] snoop_addr_1;
  reg  [63:0] snoop_column_1;
  reg  [63:0] buffer_snoop_column;
  reg         slice_snoop_valid;
  reg  [35:0] slice_snoop_addr;

  always @(posedge clk) begin
    if (rst) begin
      snoop_valid_1 <= 1'b0;
      snoop_addr_1 <= 36'd0;
      snoop_column_1 <= 64'd0;
      buffer_snoop_column <= 64'd0;
      slice_snoop_valid <= 1'b0;
      slice_snoop_addr <= 36'd0;
    end else begin
      snoop_valid_1 <= rb_snoop_valid;
      snoop_addr_1 <= rb_snoop_addr;
      snoop_column_1 <= 64'd1 << rb_snoop_addr[5:0];
      buffer_snoop_column <= 64'd1 << rb_snoop_addr[5:0];
      slice_snoop_valid <= rb_snoop_valid;
      slice_snoop_addr <= rb_snoop_addr;
    end
  end

  assign snp_valid = slice_snoop_valid;
  assign snp_addr = slice_snoop_addr;

  // snoop stage 1: entry search, and the block's state in every entry as it
  // will be after the next edge
  wire [31:0] snoop_found;
  wire [31:0] snoop_entries_1 = snoop_found & {32{snoop_valid_1}};
  wire [31:0] snoop_high;
  wire [31:0] snoop_low;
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
  reg  [4:0]  snoop_index_2;
  reg         snoop_same_2;
  reg  [31:0] snoop_high_2;
  reg  [31:0] snoop_low_2;
  reg         snoop_valid_3;
  reg  [35:0] snoop_addr_3;

  // the snoop ahead acts on the tracker after this one reads it
  wire snoop_same_1 = snoop_valid_2 & (snoop_addr_1 == snoop_addr_2);
  wire snoop_line_1 = snoop_valid_2 & (snoop_addr_1[35:6] == snoop_addr_2[35:6]);
  wire snoop_same_two_1 = snoop_valid_3 & (snoop_addr_1 == snoop_addr_3);

  always @(posedge clk) begin
    if (rst) begin
      snoop_valid_2 <= 1'b0;
      snoop_entries_2 <= 32'd0;
      snoop_same_2 <= 1'b0;
    end else begin
      snoop_valid_2 <= snoop_valid_1;
      snoop_entries_2 <= snoop_entries_1;
      snoop_same_2 <= snoop_same_1;
    end
    snoop_addr_2 <= snoop_addr_1;
    snoop_index_2 <= snoop_index_1;
    snoop_high_2 <= snoop_high;
    snoop_low_2 <= snoop_low;
  end

  // snoop stage 2: block state and the reports received at the last edge
  wire [1:0]  snoop_state = {|(snoop_entries_2 & snoop_high_2), |(snoop_entries_2 & snoop_low_2)};
  wire [10:0] snoop_id_2 = {snoop_index_2, snoop_addr_2[5:0]};
  reg         dispatch_valid;
  reg         dispatch_fresh;
  reg  [10:0] dispatch_id;
  reg  [31:0] dispatch_row;
  reg  [3:0]  early_hit;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      early_hit[k] = report_valid[k] & (report_id[11*k +: 11] == snoop_id_2);
    end
  end

  reg  [31:0] snoop_entries_3;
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
      snoop_entries_3 <= 32'd0;
      snoop_tracked_3 <= 1'b0;
      snoop_state_3 <= 2'd0;
      early_commit_3 <= 1'b0;
      early_ratio_3 <= 1'b0;
      early_report_3 <= 1'b0;
      snoop_same_3 <= 1'b0;
      dispatched_3 <= 1'b0;
    end else begin
      snoop_valid_3 <= snoop_valid_2;
      snoop_entries_3 <= snoop_entries_2;
      snoop_tracked_3 <= |snoop_entries_2;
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
  wire snoop_clears = tracker_hit;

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
  reg  [4:0]  view_index;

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
    .query_id({view_index, lookup_addr[5:0]}),
    .query_hit(cancel_query_hit)
  );

  // a busy block that finds the list full marks its whole entry
  wire [31:0] overflow_set = {32{block_busy & cancel_full & ~cancel_present}} & (32'd1 << snoop_index_3);

  // Lookup. Every cycle the entries and records of the lookup's line are
  // searched, and the block's state in every entry and record is read in four
  // parts that the decision joins. An entry allocated at the next edge is
  // found as well. A report or dispatch that reaches the block in the found
  // entry at that edge, a retire of that entry or a merge into the line
  // makes the reading stale, and the lookup reads again before it decides.
  // The search spans the whole tracker, so two copies of the busy flag
  // select its inputs.
  reg         lookup_busy;
  reg         search_held;
  reg         column_held;
  reg  [38:0] lookup_line_addr;
  reg  [2:0]  lookup_surface;
  reg  [63:0] lookup_column;
  reg  [63:0] buffer_lookup_column;
  wire        lookup_accept = lk_valid & lk_ready;
  wire [35:0] search_addr = search_held ? lookup_addr : lk_addr;
  wire [2:0]  search_surface = search_held ? lookup_surface : lk_surface;
  wire [63:0] search_column = column_held ? lookup_column : (64'd1 << lk_addr[5:0]);
  wire [63:0] buffer_search_column = column_held ? buffer_lookup_column : (64'd1 << lk_addr[5:0]);
  reg         allocating;
  reg  [4:0]  allocating_index;
  reg         allocating_linked;
  reg  [4:0]  allocating_link;
  reg  [31:0] allocating_onehot;
  wire [31:0] retire_free;
  wire [31:0] entries_kept = entry_valid & ~retire_free;
  wire [31:0] search_hits;
  wire [31:0] search_found = search_hits | ({32{search_addr[35:6] == lookup_addr[35:6]}} & allocating_onehot);
  wire [31:0] free_entries = ~(entry_valid | allocating_onehot);
  wire [31:0] free_onehot = free_entries & (~free_entries + 32'd1);
  wire [127:0] lookup_high;
  wire [127:0] lookup_low;
  reg  [4:0]  search_index;
  reg  [4:0]  free_index;
  reg  [3:0]  search_reported;

  line_match u_lookup_entries (
    .lines(entry_lines),
    .enables(entry_valid),
    .key(search_addr[35:6]),
    .hits(search_hits)
  );

  // entries of the line allocated through another surface, the one
  // allocated at the next edge included
  reg  [31:0] search_other;

  always @(*) begin
    for (i = 0; i < 32; i = i + 1) begin
      search_other[i] = (allocating_onehot[i] ? lookup_surface : entry_surfaces[3*i +: 3]) != search_surface;
    end
  end

  always @(*) begin
    search_index = 5'd0;
    free_index = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (search_found[i]) begin
        search_index = search_index | i[4:0];
      end
      if (free_onehot[i]) begin
        free_index = free_index | i[4:0];
      end
    end
    for (k = 0; k < 4; k = k + 1) begin
      search_reported[k] = report_valid[k] & (report_id[11*k +: 6] == search_addr[5:0]);
    end
  end

  reg  [19:0] report_entries;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      report_entries[5*k +: 5] = report_id[11*k+6 +: 5];
    end
  end

  reg  [31:0] view_found;
  reg  [31:0] view_other;
  reg         view_tracked;
  reg [127:0] view_high;
  reg [127:0] view_low;
  reg  [3:0]  view_reported;
  reg  [19:0] view_report_entries;
  reg         view_dispatched;
  reg  [4:0]  view_dispatch_entry;
  reg         view_free;
  reg  [4:0]  view_free_index;
  reg         view_snooped;

  always @(posedge clk) begin
    if (rst) begin
      view_found <= 32'd0;
      view_other <= 32'd0;
      view_tracked <= 1'b0;
      view_reported <= 4'd0;
      view_dispatched <= 1'b0;
      view_free <= 1'b0;
      view_snooped <= 1'b0;
    end else begin
      view_found <= search_found;
      view_other <= search_found & search_other;
      view_tracked <= |search_found;
      view_reported <= search_reported;
      view_dispatched <= dispatch_valid & (dispatch_id[5:0] == search_addr[5:0]);
      view_free <= |free_entries;
      view_snooped <= (snoop_valid_1 & (snoop_addr_1 == search_addr)) | (snoop_valid_2 & (snoop_addr_2 == search_addr))
                    | (snoop_valid_3 & (snoop_addr_3 == search_addr));
    end
    view_index <= search_index;
    view_report_entries <= report_entries;
    view_dispatch_entry <= dispatch_id[10:6];
    view_high <= lookup_high;
    view_low <= lookup_low;
    view_free_index <= free_index;
    if (lookup_accept) begin
      lookup_column <= search_column;
      buffer_lookup_column <= buffer_search_column;
    end
  end

  // decision
  wire [31:0] buffer_found;
  wire [127:0] buffer_bits;
  wire        buffer_merge;
  wire        entry_write_busy;
  reg  [4:0]  buffer_link;

  always @(*) begin
    buffer_link = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (buffer_found[i]) begin
        buffer_link = buffer_link | i[4:0];
      end
    end
  end

  // Every snoop sampled before the decision has taken effect, the one that
  // left stage 3 at the last edge included, because its clear is not in the
  // reading.
  reg  [3:0]  stale_reports;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      stale_reports[k] = view_reported[k] & (view_report_entries[5*k +: 5] == view_index);
    end
  end

  // An entry whose header line address may differ from the lookup's, being
  // stale or of another surface, may still retire while a lookup that found
  // it waits, since the lookup only waits for it to go.
  wire [31:0] view_foreign = view_found & (entry_stale | view_other);
  wire [31:0] lookup_found = view_found & {32{lookup_busy}} & ~view_foreign;
  wire [31:0] retired_found = view_found & ~entry_valid;
  wire        lookup_snooped = (snoop_valid_1 & (snoop_addr_1 == lookup_addr)) | view_snooped;
  wire        lookup_stale = (|stale_reports) | (view_dispatched & (view_dispatch_entry == view_index)) | (|retired_found)
                           | buffer_merge;
  reg  [127:0] view_parts;
  reg  [127:0] buffer_parts;

  always @(*) begin
    for (i = 0; i < 32; i = i + 1) begin
      view_parts[4*i +: 4] = {4{view_found[i]}};
      buffer_parts[4*i +: 4] = {4{buffer_found[i]}};
    end
  end

  wire        lookup_high_bit = |(view_parts & view_high);
  wire        lookup_low_bit = |(view_parts & view_low);
  wire        lookup_committed = view_tracked & lookup_high_bit;
  wire        lookup_in_flight = view_tracked & ~lookup_high_bit & lookup_low_bit;
  wire        lookup_cancelled = lookup_in_flight & (cancel_query_hit | (|(view_found & entry_overflow)));
  wire        lookup_pending = |(buffer_parts & buffer_bits);
  wire        lookup_drop = lookup_committed | lookup_pending | (lookup_in_flight & ~lookup_cancelled);
  wire        lookup_dispatch = ~lookup_drop & ~lookup_cancelled;
  wire        lookup_room = view_tracked | (view_free & ~entry_write_busy & ~allocating);
  // A block joins only an entry allocated through its own surface since the
  // last descriptor rewrite, because only then is the entry's header line
  // address the block's own. Otherwise it waits until the entry has retired.
  wire        lookup_foreign = |view_foreign;
  wire        lookup_decide = lookup_busy & ~lookup_snooped & ~lookup_stale & ~dispatch_valid & (~lookup_dispatch | lookup_room)
                            & ~(lookup_dispatch & lookup_foreign);
  wire        dispatch_fire = lookup_decide & lookup_dispatch;
  wire        allocate_fire = dispatch_fire & ~view_tracked;
  wire [4:0]  dispatch_index = view_tracked ? view_index : view_free_index;

  // Tracker hits on consecutive edges can hold a dispatch write until the
  // block's own report is received. The write is then dropped, because the
  // report already sets the block's state.
  reg  [3:0]  dispatch_reports;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      dispatch_reports[k] = report_valid[k] & (report_id[11*k +: 11] == dispatch_id);
    end
  end

  wire        dispatch_reported = |dispatch_reports;

  reg         response_valid;
  reg  [1:0]  response_kind;
  reg  [10:0] response_id;
  reg         hurry;

  always @(posedge clk) begin
    if (rst) begin
      lookup_busy <= 1'b0;
      search_held <= 1'b0;
      column_held <= 1'b0;
      response_valid <= 1'b0;
      response_kind <= 2'd0;
      response_id <= 11'd0;
      hurry <= 1'b0;
      allocating <= 1'b0;
      allocating_onehot <= 32'd0;
      dispatch_valid <= 1'b0;
      dispatch_fresh <= 1'b0;
      dispatch_id <= 11'd0;
    end else begin
      lookup_busy <= lookup_accept | (lookup_busy & ~lookup_decide);
      search_held <= lookup_accept | (lookup_busy & ~lookup_decide);
      column_held <= lookup_accept | (lookup_busy & ~lookup_decide);
      response_valid <= lookup_decide;
      response_kind <= lookup_dispatch ? KIND_DISPATCH : (lookup_drop ? KIND_DROP : KIND_RETRY);
      response_id <= {dispatch_index, lookup_addr[5:0]};
      hurry <= lookup_busy & ~view_tracked & ~view_free;
      allocating <= allocate_fire;
      allocating_onehot <= {32{allocate_fire}} & (32'd1 << view_free_index);
      dispatch_valid <= dispatch_fire | (dispatch_valid & snoop_clears & ~dispatch_reported);
      dispatch_fresh <= dispatch_fire;
      if (~dispatch_valid) begin
        dispatch_id <= {dispatch_index, lookup_addr[5:0]};
      end
    end
    if (~dispatch_valid) begin
      dispatch_row <= view_tracked ? view_found : (32'd1 << view_free_index);
    end
    allocating_index <= view_free_index;
    allocating_linked <= |buffer_found;
    allocating_link <= buffer_link;
    if (lookup_accept) begin
      lookup_addr <= lk_addr;
      lookup_line_addr <= lk_line_addr;
      lookup_surface <= lk_surface;
    end
  end

  // no lookup is taken while the tracker is in reset
  reg lookup_ready;

  always @(posedge clk) begin
    if (rst) begin
      lookup_ready <= 1'b0;
    end else begin
      lookup_ready <= ~lookup_accept & ~(lookup_busy & ~lookup_decide);
    end
  end

  assign lk_ready = lookup_ready;
  assign lk_resp_valid = response_valid;
  assign lk_resp_kind = response_kind;
  assign lk_resp_id = response_id;

  // A dispatch marks its block busy at the next free tracker write, and
  // counts in its entry from then on.
  wire [31:0] dispatch_entries = {32{dispatch_valid}} & dispatch_row;
  wire [31:0] dispatch_counted = {32{dispatch_fresh}} & dispatch_entries;
  wire [31:0] dispatch_write = {32{~dispatch_reported}} & dispatch_entries;
  wire [63:0] snoop_column_3 = 64'd1 << snoop_addr_3[5:0];
  wire [31:0] write_row = snoop_clears ? snoop_entries_3 : dispatch_write;
  wire [63:0] write_column = snoop_clears ? snoop_column_3 : (64'd1 << dispatch_id[5:0]);
  wire [5:0]  write_block = snoop_clears ? snoop_addr_3[5:0] : dispatch_id[5:0];

  // Retire. The pick goes round from the entry above the last one. The
  // entry's row is read into a snapshot, and the entry is freed or merged
  // only while no snoop of its line has entered the pipeline since. A snoop
  // in stage 1 at the merge itself is let through, because its tracker read
  // still sees the entry and the buffer hands it the merged record.
  localparam [1:0] RETIRE_IDLE = 2'd0;
  localparam [1:0] RETIRE_READ = 2'd1;
  localparam [1:0] RETIRE_HOLD = 2'd2;

  reg  [31:0] candidate;
  reg  [31:0] candidates;
  reg  [31:0] retire_mask;
  reg  [31:0] retire_below;
  reg  [1:0]  retire_state;
  reg  [4:0]  retire_index;
  reg  [31:0] retire_onehot;
  reg  [127:0] retire_select;
  reg  [31:0] retire_clear;
  wire [31:0] pick_above = candidates & retire_mask;
  wire [31:0] pick_from = (|pick_above) ? pick_above : candidates;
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
    retire_below = retire_onehot;
    retire_below = retire_below | (retire_below >> 1);
    retire_below = retire_below | (retire_below >> 2);
    retire_below = retire_below | (retire_below >> 4);
    retire_below = retire_below | (retire_below >> 8);
    retire_below = retire_below | (retire_below >> 16);
  end

  wire [63:0] row_high;
  wire [63:0] row_low;
  reg  [63:0] retire_high;
  reg  [63:0] retire_low;
  reg  [29:0] retire_line;
  reg  [2:0]  retire_surface;
  reg         retire_linked;
  reg  [4:0]  retire_link;
  reg         retire_touched;
  reg  [29:0] line_select;
  reg  [2:0]  surface_select;
  reg         linked_select;
  reg  [4:0]  link_select;
  wire        retire_committed = |retire_high;
  wire        retire_reading = (retire_state == RETIRE_READ);
  wire        retire_holding = (retire_state == RETIRE_HOLD);
  wire        retire_start = (retire_state == RETIRE_IDLE) & (|candidates) & ~entry_write_busy & ~allocating;
  wire        retire_snooped = |(retire_onehot & (snoop_entries_1 | snoop_entries_2 | snoop_entries_3));
  wire        retire_line_snooped = snoop_valid_1 & (snoop_addr_1[35:6] == retire_line);
  wire        retire_clean = (|(retire_onehot & candidates & ~lookup_found & ~dispatch_entries)) & ~retire_touched;
  wire        merge_done;
  wire        merge_abort;
  wire        free_only = retire_holding & retire_clean & ~retire_committed;
  wire        retire_done = free_only | merge_done;
  wire        retire_end = retire_holding & (retire_done | merge_abort | ~retire_clean);

  assign retire_free = {32{retire_done}} & retire_onehot;

  always @(posedge clk) begin
    if (rst) begin
      candidates <= 32'd0;
      retire_state <= RETIRE_IDLE;
      retire_mask <= 32'hffff_ffff;
      retire_clear <= 32'd0;
    end else begin
      candidates <= candidate;
      if (retire_start) begin
        retire_state <= RETIRE_READ;
      end else if (retire_reading) begin
        retire_state <= RETIRE_HOLD;
      end else if (retire_end) begin
        retire_state <= RETIRE_IDLE;
        retire_mask <= ~retire_below;
      end
      retire_clear <= retire_free;
    end
  end

  always @(posedge clk) begin
    if (retire_start) begin
      retire_index <= pick_index;
      retire_onehot <= pick;
      retire_select <= {4{pick}};
    end
    if (retire_reading) begin
      retire_high <= row_high;
      retire_low <= row_low;
      retire_touched <= retire_snooped;
      retire_line <= line_select;
      retire_surface <= surface_select;
      retire_linked <= linked_select;
      retire_link <= link_select;
    end else begin
      retire_touched <= retire_touched | retire_line_snooped;
    end
  end

  always @(*) begin
    line_select = 30'd0;
    surface_select = 3'd0;
    linked_select = 1'b0;
    link_select = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      line_select = line_select | ({30{retire_onehot[i]}} & entry_lines[30*i +: 30]);
      surface_select = surface_select | ({3{retire_onehot[i]}} & entry_surfaces[3*i +: 3]);
      linked_select = linked_select | (retire_onehot[i] & link_valid[i]);
      link_select = link_select | ({5{retire_onehot[i]}} & link_index[5*i +: 5]);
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
      entry_valid <= entries_kept | allocating_onehot;
      entry_overflow <= ~allocating_onehot & ~entry_drained & (entry_overflow | overflow_set);
    end
  end

  // entries from before a descriptor rewrite
  always @(posedge clk) begin
    if (rst) begin
      entry_stale <= 32'd0;
    end else begin
      entry_stale <= {32{remap}} | (entry_stale & ~allocating_onehot);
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

  // line, surface and link of each entry, written at allocation on its own
  // gated clock
  genvar e;
  generate
    for (e = 0; e < 32; e = e + 1) begin : g_entry
      wire        entry_clock;
      reg  [29:0] line;
      reg  [2:0]  surface;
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
        surface <= lookup_surface;
        linked <= allocating_linked;
        link <= allocating_link;
      end

      assign entry_lines[30*e +: 30] = line;
      assign entry_surfaces[3*e +: 3] = surface;
      assign link_valid[e] = linked;
      assign link_index[5*e +: 5] = link;
    end
  endgenerate

  tracker_blocks u_blocks (
    .clk(clk),
    .rst(rst),
    .report_rows(report_rows),
    .report_kind(report_kind),
    .report_id(report_id),
    .report_ratio(report_ratio),
    .write_row(write_row),
    .write_column(write_column),
    .write_block(write_block),
    .write_busy(~snoop_clears),
    .entry_clear(retire_clear),
    .snoop_select(snoop_column_1),
    .snoop_block(snoop_addr_1[5:0]),
    .snoop_high(snoop_high),
    .snoop_low(snoop_low),
    .lookup_select(search_column),
    .lookup_high(lookup_high),
    .lookup_low(lookup_low),
    .row_entry(retire_select),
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
    .remap(remap),
    .snoop_valid(snoop_valid_1),
    .snoop_addr(snoop_addr_1),
    .snoop_column(buffer_snoop_column),
    .snoop_same_ahead(snoop_same_1),
    .snoop_line_ahead(snoop_line_1),
    .snoop_same_two_ahead(snoop_same_two_1),
    .snoop_hit(buffer_hit),
    .snoop_ratio(buffer_ratio),
    .search_line(search_addr[35:6]),
    .search_select(buffer_search_column),
    .view_found(buffer_found),
    .view_bits(buffer_bits),
    .view_merge(buffer_merge),
    .entry_write_valid(allocating),
    .entry_write_index(allocating_index),
    .entry_write_address(lookup_line_addr),
    .entry_write_busy(entry_write_busy),
    .merge_valid(retire_holding & retire_committed),
    .merge_allowed(retire_clean),
    .merge_entry(retire_index),
    .merge_line(retire_line),
    .merge_surface(retire_surface),
    .merge_committed(retire_high),
    .merge_ratio(retire_high & retire_low),
    .merge_linked(retire_linked),
    .merge_link(retire_link),
    .merge_stale(|(retire_onehot & entry_stale)),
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
