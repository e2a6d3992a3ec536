module walk_sequencer
  import dcc_pkg::*;
(
  input             clk,
  input             rst,

  // queue head and busy release
  input             pop_valid,
  output            pop_ready,
  input  [2:0]      pop_surface,
  input  [35:0]     pop_addr,
  output            release_valid,
  output [2:0]      release_surface,

  // surface descriptors
  input  [239:0]    block_base,
  input  [311:0]    header_base,

  // order tracker
  output            lk_valid,
  input             lk_ready,
  output [35:0]     lk_addr,
  output [38:0]     lk_line_addr,
  output [2:0]      lk_surface,
  input             lk_resp_valid,
  input  [1:0]      lk_resp_kind,
  input  [10:0]     lk_resp_id,
  input             resolve_event,

  // slices, with the dispatch fields once for slices 0 and 1 and once for 2 and 3
  output [3:0]      disp_valid,
  output [7:0]      disp_slot,
  output [21:0]     disp_id,
  output [71:0]     disp_addr,
  input  [3:0]      slot_free_valid,
  input  [15:0]     slot_free_slot,

  // l2 read requests
  output            l2_req_valid,
  input             l2_req_ready,
  output [1:0]      l2_req_slice,
  output [3:0]      l2_req_slot,
  output [35:0]     l2_req_addr,

  output            duplicate_event,
  output            empty
);

  localparam [1:0] KIND_DISPATCH = 2'd1;
  localparam [1:0] KIND_DROP = 2'd2;
  localparam [1:0] KIND_RETRY = 2'd3;

  // entries from the select stage up to their answer, and in the retry buffer
  reg  [3:0]  held;

  reg         select_valid;
  reg  [38:0] select_entry;
  reg  [7:0]  select_surface;

  reg         prep_valid;
  reg  [38:0] prep_entry;
  reg  [38:0] prep_sum;
  reg  [37:0] prep_carry;

  reg         line_valid;
  reg  [38:0] line_entry;
  reg  [5:0]  line_low;
  reg         line_low_carry;
  reg  [5:0]  line_plain [1:5];
  reg  [5:1]  line_plain_carry;
  reg  [5:0]  line_plus [1:5];
  reg  [5:1]  line_plus_carry;
  reg  [2:0]  line_top_plain;
  reg  [2:0]  line_top_plus;

  reg         lookup_valid;
  reg  [38:0] lookup_entry;
  reg  [38:0] lookup_line;

  reg         outstanding;
  reg  [38:0] outstanding_entry;
  reg         resolve_seen;

  reg         insert_valid;
  reg         insert_eligible;
  reg  [38:0] insert_entry;

  reg  [RETRY_ENTRIES-1:0] retry_valid;
  reg  [RETRY_ENTRIES-1:0] retry_eligible;
  reg  [RETRY_ENTRIES-1:0] retry_pick;
  reg  [38:0] retry_entry [0:RETRY_ENTRIES-1];

  reg  [3:0]  freed_valid;
  reg  [15:0] freed_slot;
  reg  [15:0] free_map [0:3];
  reg  [6:0]  free_count;

  reg  [1:0]  next_slice;
  reg  [1:0]  pick_slice;
  reg  [3:0]  pick_slot;

  reg  [3:0]  disp_valid_q;
  reg  [1:0]  disp_slice_q;
  reg  [3:0]  disp_slot_q [0:1];
  reg  [10:0] disp_id_q [0:1];
  reg  [35:0] disp_addr_q [0:1];

  reg         request_valid;
  reg  [41:0] request_entry;
  reg  [41:0] backlog_entry [0:2];
  reg  [1:0]  backlog_write;
  reg  [1:0]  backlog_read;
  reg  [1:0]  backlog_count;

  reg         release_q;
  reg  [2:0]  release_surface_q;
  reg         duplicate_q;

  wire        dispatch;
  wire        drop;
  wire        retry;
  wire        handshake;
  wire        slots_ok;
  wire        queue_ok;
  wire [2:0]  queue_claimed;
  wire        lookup_load;
  wire        line_load;
  wire        prep_load;
  reg  [RETRY_ENTRIES-1:0] retry_valid_next;
  reg  [RETRY_ENTRIES-1:0] retry_eligible_next;
  reg  [RETRY_ENTRIES-1:0] retry_pick_next;
  reg  [38:0] retry_source;
  wire        retry_any;
  wire        take_retry;
  wire        take_pop;
  wire [38:0] source_entry;
  wire [38:0] select_line;
  reg  [38:0] select_header_base;
  reg  [38:0] select_base;
  wire [38:0] prep_addend;
  reg  [38:0] line_total;
  reg         line_chain;
  wire [2:0]  freed_total;
  wire        queue_push;
  wire [41:0] queue_new;
  wire        head_open;
  wire        backlog_any;
  wire        backlog_push;
  wire        backlog_pull;

  integer     insert_index;
  integer     i;
  integer     r;
  integer     k;
  integer     m;
  integer     n;
  integer     c;
  integer     b;
  integer     d;
  integer     e;
  reg  [3:0]  slice_any;
  reg  [3:0]  slice_lowest [0:3];
  reg  [3:0]  rotated_any;
  reg  [1:0]  rotated_first;
  reg  [1:0]  candidate_slice;

  // lookup responses
  assign dispatch = lk_resp_valid & (lk_resp_kind == KIND_DISPATCH);
  assign drop = lk_resp_valid & (lk_resp_kind == KIND_DROP);
  assign retry = lk_resp_valid & (lk_resp_kind == KIND_RETRY);

  // lookup port
  // lk_valid and the lookup fields are registers. The tracker keeps lk_ready
  // low from an acceptance until the edge that loads its answer, so the next
  // lookup can wait on the port and be taken in the answer's cycle.
  assign handshake = lookup_valid & lk_ready;

  assign lk_valid = lookup_valid;
  assign lk_addr = lookup_entry[35:0];
  assign lk_surface = lookup_entry[38:36];
  assign lk_line_addr = lookup_line;

  always @(posedge clk) begin
    if (rst) begin
      outstanding <= 1'b0;
      resolve_seen <= 1'b0;
    end else begin
      if (handshake) begin
        outstanding <= 1'b1;
      end else if (lk_resp_valid) begin
        outstanding <= 1'b0;
      end
      if (handshake) begin
        resolve_seen <= resolve_event;
      end else begin
        resolve_seen <= resolve_seen | resolve_event;
      end
    end
  end

  always @(posedge clk) begin
    if (handshake) begin
      outstanding_entry <= lookup_entry;
    end
  end

  // room for the dispatch
  // An entry enters the lookup register only if its dispatch can follow at
  // once. The lookup still open may turn into a dispatch first, so room for
  // two is asked for then. Reads leaving the queue are not counted.
  assign slots_ok = outstanding ? (free_count > 7'd1) : (free_count != 7'd0);
  assign queue_claimed = {2'd0, request_valid} + {1'b0, backlog_count} + {2'd0, queue_push};
  assign queue_ok = outstanding ? (queue_claimed < 3'd3) : (queue_claimed < 3'd4);

  // stage moves
  // An entry moves only into an empty stage. That keeps the moves off the
  // lookup handshake and still passes one entry every two cycles, the most
  // that the lookup port takes. An empty stage loads whatever is in front
  // of it, so the data registers are enabled by their own valid bit alone.
  assign lookup_load = line_valid & ~lookup_valid & slots_ok & queue_ok;
  assign line_load = prep_valid & ~line_valid;
  assign prep_load = select_valid & ~prep_valid;

  // retry buffer
  // The entry to retry next is picked from the buffer's next state and
  // registered, so that the select stage starts from a one-hot register.
  assign retry_any = |retry_pick;

  always @(*) begin
    insert_index = 0;
    for (r = RETRY_ENTRIES - 1; r >= 0; r = r - 1) begin
      if (!retry_valid[r]) begin
        insert_index = r;
      end
    end
    for (r = 0; r < RETRY_ENTRIES; r = r + 1) begin
      if (insert_valid && insert_index == r) begin
        retry_valid_next[r] = 1'b1;
        retry_eligible_next[r] = insert_eligible | resolve_event;
      end else if (take_retry && retry_pick[r]) begin
        retry_valid_next[r] = 1'b0;
        retry_eligible_next[r] = 1'b0;
      end else begin
        retry_valid_next[r] = retry_valid[r];
        retry_eligible_next[r] = resolve_event ? retry_valid[r] : retry_eligible[r];
      end
    end
    retry_pick_next = 0;
    for (r = RETRY_ENTRIES - 1; r >= 0; r = r - 1) begin
      if (retry_valid_next[r] && retry_eligible_next[r]) begin
        retry_pick_next = 0;
        retry_pick_next[r] = 1'b1;
      end
    end
    retry_source = 39'd0;
    for (r = 0; r < RETRY_ENTRIES; r = r + 1) begin
      retry_source = retry_source | ({39{retry_pick[r]}} & retry_entry[r]);
    end
  end

  // The retry answer is taken into the buffer one edge later, to keep the
  // tracker's response off the buffer's enables. A block resolved while its
  // lookup was open may have been resolved after the tracker answered, so
  // such an entry is eligible at once.
  always @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= retry;
    end
  end

  always @(posedge clk) begin
    insert_eligible <= resolve_seen | resolve_event;
    insert_entry <= outstanding_entry;
  end

  always @(posedge clk) begin
    if (rst) begin
      retry_valid <= {RETRY_ENTRIES{1'b0}};
      retry_eligible <= {RETRY_ENTRIES{1'b0}};
      retry_pick <= {RETRY_ENTRIES{1'b0}};
    end else begin
      retry_valid <= retry_valid_next;
      retry_eligible <= retry_eligible_next;
      retry_pick <= retry_pick_next;
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < RETRY_ENTRIES; k = k + 1) begin
      if (insert_valid && insert_index == k) begin
        retry_entry[k] <= insert_entry;
      end
    end
  end

  // select stage, eligible retries before new pops
  assign take_retry = ~select_valid & retry_any;
  assign pop_ready = ~select_valid & ~retry_any & (held < RETRY_ENTRIES[3:0]);
  assign take_pop = pop_ready & pop_valid;
  assign source_entry = retry_any ? retry_source : {pop_surface, pop_addr};

  always @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      held <= 4'd0;
    end else begin
      select_valid <= take_retry | take_pop | (select_valid & ~prep_load);
      if (take_pop & ~(lk_resp_valid & ~retry)) begin
        held <= held + 4'd1;
      end else if (~take_pop & lk_resp_valid & ~retry) begin
        held <= held - 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!select_valid) begin
      select_entry <= source_entry;
      select_surface <= 8'd1 << source_entry[38:36];
    end
  end

  // header line address
  // header base + address[35:6] - block base is summed in carry-save form in
  // the prep stage. The line stage adds 6-bit chunks, each above the lowest
  // both without and with a carry in, and the lookup register only selects.
  // Every stage is kept short because the registers between the descriptors
  // and the tracker's end of lk_line_addr can be spread along that wire.
  assign select_line = {9'd0, select_entry[35:6]};

  always @(*) begin
    select_header_base = 39'd0;
    select_base = 39'd0;
    for (d = 0; d < 8; d = d + 1) begin
      select_header_base = select_header_base | ({39{select_surface[d]}} & header_base[39 * d +: 39]);
      select_base = select_base | ({39{select_surface[d]}} & ~{9'd0, block_base[30 * d +: 30]});
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
    end else begin
      prep_valid <= prep_load | (prep_valid & ~line_load);
    end
  end

  always @(posedge clk) begin
    if (!prep_valid) begin
      prep_entry <= select_entry;
      prep_sum <= select_header_base ^ select_line ^ select_base;
      prep_carry <= (select_header_base[37:0] & select_line[37:0]) | (select_header_base[37:0] & select_base[37:0])
                  | (select_line[37:0] & select_base[37:0]);
    end
  end

  // the + 1 of the block base's two's complement fills the empty carry bit
  assign prep_addend = {prep_carry, 1'b1};

  always @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= line_load | (line_valid & ~lookup_load);
    end
  end

  always @(posedge clk) begin
    if (!line_valid) begin
      line_entry <= prep_entry;
      {line_low_carry, line_low} <= {1'b0, prep_sum[5:0]} + {1'b0, prep_addend[5:0]};
      for (b = 1; b < 6; b = b + 1) begin
        {line_plain_carry[b], line_plain[b]} <= {1'b0, prep_sum[6 * b +: 6]} + {1'b0, prep_addend[6 * b +: 6]};
        {line_plus_carry[b], line_plus[b]} <= {1'b0, prep_sum[6 * b +: 6]} + {1'b0, prep_addend[6 * b +: 6]} + 7'd1;
      end
      line_top_plain <= prep_sum[38:36] + prep_addend[38:36];
      line_top_plus <= prep_sum[38:36] + prep_addend[38:36] + 3'd1;
    end
  end

  // lookup register
  always @(*) begin
    line_chain = line_low_carry;
    line_total[5:0] = line_low;
    for (e = 1; e < 6; e = e + 1) begin
      line_total[6 * e +: 6] = line_chain ? line_plus[e] : line_plain[e];
      line_chain = line_chain ? line_plus_carry[e] : line_plain_carry[e];
    end
    line_total[38:36] = line_chain ? line_top_plus : line_top_plain;
  end

  always @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_load | (lookup_valid & ~lk_ready);
    end
  end

  always @(posedge clk) begin
    if (!lookup_valid) begin
      lookup_entry <= line_entry;
      lookup_line <= line_total;
    end
  end

  // free intake slots
  assign freed_total = {2'd0, freed_valid[0]} + {2'd0, freed_valid[1]} + {2'd0, freed_valid[2]} + {2'd0, freed_valid[3]};

  always @(posedge clk) begin
    if (rst) begin
      freed_valid <= 4'd0;
    end else begin
      freed_valid <= slot_free_valid;
    end
  end

  always @(posedge clk) begin
    freed_slot <= slot_free_slot;
  end

  always @(posedge clk) begin
    for (m = 0; m < 4; m = m + 1) begin
      if (rst) begin
        free_map[m] <= 16'hffff;
      end else begin
        free_map[m] <= (free_map[m] | ({15'd0, freed_valid[m]} << freed_slot[4 * m +: 4])) & ~({15'd0, dispatch && pick_slice == m[1:0]} << pick_slot);
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      free_count <= 7'd64;
    end else begin
      free_count <= free_count + {4'd0, freed_total} - {6'd0, dispatch};
    end
  end

  // slice pick
  // Each slice's lowest free slot is found alongside the round robin from
  // next_slice, and the winner's slot is only selected at the end.
  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      slice_any[n] = |free_map[n];
      slice_lowest[n] = 4'd0;
      for (i = 15; i >= 0; i = i - 1) begin
        if (free_map[n][i]) begin
          slice_lowest[n] = i[3:0];
        end
      end
    end
    for (n = 0; n < 4; n = n + 1) begin
      rotated_any[n] = slice_any[next_slice + n[1:0]];
    end
    rotated_first = 2'd0;
    for (n = 3; n >= 0; n = n - 1) begin
      if (rotated_any[n]) begin
        rotated_first = n[1:0];
      end
    end
    candidate_slice = next_slice + rotated_first;
  end

  // The pick is registered. It is stale only in the cycle after a dispatch,
  // and no answer can arrive then because a lookup takes at least one edge.
  always @(posedge clk) begin
    if (rst) begin
      next_slice <= 2'd0;
    end else begin
      if (dispatch) begin
        next_slice <= pick_slice + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    pick_slice <= candidate_slice;
    pick_slot <= slice_lowest[candidate_slice];
  end

  // dispatch register
  // The fields are held twice, so that each copy can sit near the pair of
  // slices that it drives. The west copy also feeds the read requests.
  always @(posedge clk) begin
    if (rst) begin
      disp_valid_q <= 4'd0;
    end else begin
      disp_valid_q <= {3'd0, dispatch} << pick_slice;
    end
  end

  always @(posedge clk) begin
    disp_slice_q <= pick_slice;
    for (c = 0; c < 2; c = c + 1) begin
      disp_slot_q[c] <= pick_slot;
      disp_id_q[c] <= lk_resp_id;
      disp_addr_q[c] <= outstanding_entry[35:0];
    end
  end

  assign disp_valid = disp_valid_q;
  assign disp_slot = {disp_slot_q[1], disp_slot_q[0]};
  assign disp_id = {disp_id_q[1], disp_id_q[0]};
  assign disp_addr = {disp_addr_q[1], disp_addr_q[0]};

  // read requests
  // The port register is filled from the dispatch register, so the L2
  // accepts a read no earlier than the edge after the slice holds its
  // dispatch. Up to three more wait behind it in a ring, so l2_req_ready
  // only selects what the port register and the ring pointers load.
  assign queue_push = |disp_valid_q;
  assign queue_new = {disp_slice_q, disp_slot_q[0], disp_addr_q[0]};
  assign head_open = ~request_valid | l2_req_ready;
  assign backlog_any = backlog_count != 2'd0;
  assign backlog_push = queue_push & (~head_open | backlog_any);
  assign backlog_pull = head_open & backlog_any;

  always @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      backlog_write <= 2'd0;
      backlog_read <= 2'd0;
      backlog_count <= 2'd0;
    end else begin
      if (head_open) begin
        request_valid <= backlog_any | queue_push;
      end
      if (backlog_push) begin
        backlog_write <= (backlog_write == 2'd2) ? 2'd0 : backlog_write + 2'd1;
      end
      if (backlog_pull) begin
        backlog_read <= (backlog_read == 2'd2) ? 2'd0 : backlog_read + 2'd1;
      end
      if (backlog_push & ~backlog_pull) begin
        backlog_count <= backlog_count + 2'd1;
      end else if (backlog_pull & ~backlog_push) begin
        backlog_count <= backlog_count - 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (head_open) begin
      request_entry <= backlog_any ? backlog_entry[backlog_read] : queue_new;
    end
  end

  // a push that goes straight to the port register leaves its ring slot free
  always @(posedge clk) begin
    for (k = 0; k < 3; k = k + 1) begin
      if (queue_push && backlog_write == k[1:0]) begin
        backlog_entry[k] <= queue_new;
      end
    end
  end

  assign l2_req_valid = request_valid;
  assign l2_req_slice = request_entry[41:40];
  assign l2_req_slot = request_entry[39:36];
  assign l2_req_addr = request_entry[35:0];

  // release and counters
  always @(posedge clk) begin
    if (rst) begin
      release_q <= 1'b0;
      duplicate_q <= 1'b0;
    end else begin
      release_q <= lk_resp_valid & ~retry;
      duplicate_q <= drop;
    end
  end

  always @(posedge clk) begin
    release_surface_q <= outstanding_entry[38:36];
  end

  assign release_valid = release_q;
  assign release_surface = release_surface_q;
  assign duplicate_event = duplicate_q;

  assign empty = (held == 4'd0) & ~(|disp_valid_q) & ~request_valid;

  // checks
`ifndef SYNTHESIS
  // From a random or all-ones start these can fail before the reset has
  // reached this module, so they wait for its first reset.
  reg reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !rst && dispatch) begin
      assert (free_map[pick_slice][pick_slot]);
    end
    if (reset_seen && !rst && handshake) begin
      assert (!outstanding || lk_resp_valid);
    end
    if (reset_seen && !rst && queue_push) begin
      assert (!(backlog_count == 2'd3 && backlog_push && !backlog_pull));
    end
    if (reset_seen && !rst && insert_valid) begin
      assert (!(&retry_valid));
    end
  end
`endif

endmodule
