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

  // slices
  output [3:0]      disp_valid,
  output [3:0]      disp_slot,
  output [10:0]     disp_id,
  output [35:0]     disp_addr,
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

  // entries in prep, lookup, outstanding and the retry buffer
  reg  [3:0]  held;

  reg         prep_valid;
  reg  [38:0] prep_entry;
  reg  [29:0] prep_offset;
  reg  [38:0] prep_header_base;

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
  reg  [3:0]  disp_slot_q;
  reg  [10:0] disp_id_q;
  reg  [35:0] disp_addr_q;

  reg  [3:0]  queue_occupied;
  reg  [41:0] queue_entry [0:3];

  reg         release_q;
  reg  [2:0]  release_surface_q;
  reg         duplicate_q;

  wire        dispatch;
  wire        drop;
  wire        retry;
  wire        slots_ok;
  wire        queue_ok;
  wire        handshake;
  wire        prep_free;
  wire        prep_advance;
  wire [RETRY_ENTRIES-1:0] retry_ready;
  wire        take_retry;
  wire        take_pop;
  wire [38:0] source_entry;
  wire [29:0] source_base;
  wire [38:0] source_header_base;
  wire [2:0]  freed_total;
  wire        queue_push;
  wire        queue_pop;
  wire [3:2]  queue_claimed;
  wire [41:0] queue_new;

  integer     take_index;
  integer     insert_index;
  integer     i;
  integer     j;
  integer     k;
  integer     m;
  integer     n;
  reg  [1:0]  candidate_slice;
  reg  [1:0]  scan_slice;
  reg  [15:0] candidate_map;
  reg  [3:0]  candidate_slot;

  // lookup responses
  assign dispatch = lk_resp_valid & (lk_resp_kind == KIND_DISPATCH);
  assign drop = lk_resp_valid & (lk_resp_kind == KIND_DROP);
  assign retry = lk_resp_valid & (lk_resp_kind == KIND_RETRY);

  // issue
  // A lookup is sent only when its dispatch can follow at once. While the
  // previous lookup is still open it may turn into a dispatch at this edge,
  // so room for two is asked for then.
  assign slots_ok = outstanding ? (free_count > 7'd1) : (free_count != 7'd0);
  assign queue_claimed = queue_push ? queue_occupied[2:1] : queue_occupied[3:2];
  assign queue_ok = outstanding ? ~queue_claimed[2] : ~queue_claimed[3];
  assign lk_valid = lookup_valid & (~outstanding | lk_resp_valid) & slots_ok & queue_ok;
  assign handshake = lk_valid & lk_ready;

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

  // retry buffer
  assign retry_ready = retry_valid & retry_eligible;

  always @(*) begin
    take_index = 0;
    insert_index = 0;
    for (i = RETRY_ENTRIES - 1; i >= 0; i = i - 1) begin
      if (retry_ready[i]) begin
        take_index = i;
      end
      if (!retry_valid[i]) begin
        insert_index = i;
      end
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
    for (j = 0; j < RETRY_ENTRIES; j = j + 1) begin
      if (rst) begin
        retry_valid[j] <= 1'b0;
        retry_eligible[j] <= 1'b0;
      end else if (insert_valid && insert_index == j) begin
        retry_valid[j] <= 1'b1;
        retry_eligible[j] <= insert_eligible | resolve_event;
      end else if (take_retry && take_index == j) begin
        retry_valid[j] <= 1'b0;
        retry_eligible[j] <= 1'b0;
      end else if (resolve_event) begin
        retry_eligible[j] <= retry_valid[j];
      end
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < RETRY_ENTRIES; k = k + 1) begin
      if (insert_valid && insert_index == k) begin
        retry_entry[k] <= insert_entry;
      end
    end
  end

  // prep stage
  assign prep_free = ~prep_valid | ~lookup_valid;
  assign prep_advance = prep_valid & ~lookup_valid;
  assign take_retry = prep_free & (|retry_ready);
  assign pop_ready = prep_free & ~(|retry_ready) & (held < RETRY_ENTRIES[3:0]);
  assign take_pop = pop_ready & pop_valid;

  assign source_entry = take_retry ? retry_entry[take_index] : {pop_surface, pop_addr};
  assign source_base = block_base[source_entry[38:36] * 30 +: 30];
  assign source_header_base = header_base[source_entry[38:36] * 39 +: 39];

  always @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
      held <= 4'd0;
    end else begin
      prep_valid <= take_retry | take_pop | (prep_valid & lookup_valid);
      if (take_pop & ~(lk_resp_valid & ~retry)) begin
        held <= held + 4'd1;
      end else if (~take_pop & lk_resp_valid & ~retry) begin
        held <= held - 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (take_retry | take_pop) begin
      prep_entry <= source_entry;
      prep_offset <= source_entry[35:6] - source_base;
      prep_header_base <= source_header_base;
    end
  end

  // lookup stage
  always @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= prep_advance | (lookup_valid & ~handshake);
    end
  end

  always @(posedge clk) begin
    if (prep_advance) begin
      lookup_entry <= prep_entry;
      lookup_line <= prep_header_base + {9'd0, prep_offset};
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

  // slice pick, round robin from next_slice, then the lowest free slot
  always @(*) begin
    candidate_slice = next_slice;
    for (n = 3; n >= 0; n = n - 1) begin
      scan_slice = next_slice + n[1:0];
      if (|free_map[scan_slice]) begin
        candidate_slice = scan_slice;
      end
    end
    candidate_map = free_map[candidate_slice];
    candidate_slot = 4'd0;
    for (n = 15; n >= 0; n = n - 1) begin
      if (candidate_map[n]) begin
        candidate_slot = n[3:0];
      end
    end
  end

  // The pick is registered. It is stale only in the cycle after a dispatch,
  // and no response can arrive then because a lookup takes at least one edge.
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
    pick_slot <= candidate_slot;
  end

  // dispatch register
  always @(posedge clk) begin
    if (rst) begin
      disp_valid_q <= 4'd0;
    end else begin
      disp_valid_q <= {3'd0, dispatch} << pick_slice;
    end
  end

  always @(posedge clk) begin
    disp_slice_q <= pick_slice;
    disp_slot_q <= pick_slot;
    disp_id_q <= lk_resp_id;
    disp_addr_q <= outstanding_entry[35:0];
  end

  assign disp_valid = disp_valid_q;
  assign disp_slot = disp_slot_q;
  assign disp_id = disp_id_q;
  assign disp_addr = disp_addr_q;

  // read request queue, head first
  // The queue is filled from the dispatch register, so the L2 accepts a read
  // no earlier than the edge after the slice holds its dispatch.
  assign queue_push = |disp_valid_q;
  assign queue_pop = queue_occupied[0] & l2_req_ready;
  assign queue_new = {disp_slice_q, disp_slot_q, disp_addr_q};

  always @(posedge clk) begin
    if (rst) begin
      queue_occupied <= 4'd0;
    end else if (queue_push & ~queue_pop) begin
      queue_occupied <= {queue_occupied[2:0], 1'b1};
    end else if (queue_pop & ~queue_push) begin
      queue_occupied <= {1'b0, queue_occupied[3:1]};
    end
  end

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : queue
      localparam int ABOVE = (q == 3) ? q : q + 1;
      localparam int BELOW = (q == 0) ? q : q - 1;

      wire above = (q != 3) & queue_occupied[ABOVE];
      wire below = (q == 0) | queue_occupied[BELOW];
      wire load = queue_push & (queue_pop ? (queue_occupied[q] & ~above) : (~queue_occupied[q] & below));

      always @(posedge clk) begin
        if (load) begin
          queue_entry[q] <= queue_new;
        end else if (queue_pop) begin
          queue_entry[q] <= queue_entry[ABOVE];
        end
      end
    end
  endgenerate

  assign l2_req_valid = queue_occupied[0];
  assign l2_req_slice = queue_entry[0][41:40];
  assign l2_req_slot = queue_entry[0][39:36];
  assign l2_req_addr = queue_entry[0][35:0];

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

  assign empty = (held == 4'd0) & ~(|disp_valid_q) & ~queue_occupied[0];

  // checks
  always @(posedge clk) begin
    if (!rst && dispatch) begin
      assert (free_map[pick_slice][pick_slot]);
    end
    if (!rst && queue_push) begin
      assert (!queue_occupied[3] || queue_pop);
    end
    if (!rst && insert_valid) begin
      assert (!(&retry_valid));
    end
  end

endmodule
