module dirty_queue (
  input             clk,
  input             rst,
  input             scan_en,

  // invalidations from the render backend
  input             rb_inv_valid,
  output            rb_inv_ready,
  input             rb_inv_flush,
  input  [2:0]      rb_inv_slot,
  input  [35:0]     rb_inv_addr,

  // configuration
  input             enable,
  input  [7:0]      surface_enable,
  input  [239:0]    block_base,
  input  [239:0]    line_count,

  // head of the queue
  output            pop_valid,
  input             pop_ready,
  output [2:0]      pop_surface,
  output [35:0]     pop_addr,

  // entries whose lookup completed
  input             release_valid,
  input  [2:0]      release_surface,

  // flush and status
  input             sequencer_empty,
  input             tracker_idle,
  input             flush_done,
  output            flush_req,
  output            empty,
  output [7:0]      busy,
  output            error_event
);

  // leaves room for the entries still in the check pipeline
  localparam [11:0] SRAM_ROOM = 12'd2044;

  reg         ready;
  reg         flush_waiting;
  reg         flush_clear;
  reg         idle_clear;

  reg         in_valid;
  reg  [2:0]  in_slot;
  reg  [35:0] in_addr;

  reg         check_valid;
  reg         check_counted;
  reg         check_enabled;
  reg         check_above;
  reg  [30:0] check_limit;
  reg  [2:0]  check_slot;
  reg  [35:0] check_addr;

  reg         store_valid;
  reg  [38:0] store_entry;
  reg         error_pulse;

  reg  [10:0] write_pointer;
  reg  [10:0] read_pointer;
  reg  [11:0] sram_count;
  reg         read_pending;

  reg  [1:0]  head_count;
  reg  [38:0] head_first;
  reg  [38:0] head_second;

  wire        accepted;
  wire        drained;
  wire [29:0] slot_base;
  wire [29:0] slot_count;
  wire        in_surface;
  wire        keep;
  wire        sram_empty;
  wire        bypass;
  wire        sram_write;
  wire        sram_read;
  wire [38:0] sram_rdata;
  wire        push;
  wire [38:0] push_entry;
  wire        pop;
  wire        take_first;
  wire        take_second;
  wire        shift_down;

  // port handshake
  assign accepted = rb_inv_valid & ready;
  assign drained = empty & sequencer_empty;

  // The ready register looks one cycle ahead, so it rises only for an
  // invalidation it has already seen, or while everything is idle. A flush
  // can then never slip in behind an entry that is still in flight.
  always @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      flush_waiting <= 1'b0;
      flush_clear <= 1'b0;
      idle_clear <= 1'b0;
    end else begin
      flush_waiting <= rb_inv_valid & rb_inv_flush & ~ready;
      flush_clear <= flush_waiting & flush_done & drained;
      idle_clear <= ~accepted & drained & tracker_idle;
      if (accepted) begin
        ready <= 1'b0;
      end else if (rb_inv_valid & ~rb_inv_flush) begin
        ready <= sram_count < SRAM_ROOM;
      end else if (rb_inv_valid) begin
        ready <= flush_clear;
      end else begin
        ready <= idle_clear;
      end
    end
  end

  assign rb_inv_ready = ready;
  assign flush_req = flush_waiting;

  // input register
  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accepted & ~rb_inv_flush;
    end
  end

  always @(posedge clk) begin
    in_slot <= rb_inv_slot;
    in_addr <= rb_inv_addr;
  end

  // surface check, first half
  assign slot_base = block_base[in_slot * 30 +: 30];
  assign slot_count = line_count[in_slot * 30 +: 30];

  always @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    check_counted <= enable;
    check_enabled <= surface_enable[in_slot];
    check_above <= in_addr[35:6] >= slot_base;
    check_limit <= {1'b0, slot_base} + {1'b0, slot_count};
    check_slot <= in_slot;
    check_addr <= in_addr;
  end

  // surface check, second half
  assign in_surface = check_enabled & check_above & ({1'b0, check_addr[35:6]} < check_limit);
  assign keep = check_valid & check_counted & in_surface;

  always @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
      error_pulse <= 1'b0;
    end else begin
      store_valid <= keep;
      error_pulse <= check_valid & check_counted & ~in_surface;
    end
  end

  always @(posedge clk) begin
    store_entry <= {check_slot, check_addr};
  end

  assign error_event = error_pulse;

  // sram schedule
  // Entries arrive at most every other cycle, so a write always leaves the
  // next cycle free for a read.
  assign sram_empty = sram_count == 12'd0;
  assign bypass = store_valid & sram_empty & ~read_pending & (head_count != 2'd2);
  assign sram_write = store_valid & ~bypass;
  assign sram_read = ~store_valid & ~sram_empty & ((head_count == 2'd0) | ((head_count == 2'd1) & ~read_pending));

  sram_2048x39 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(sram_write | sram_read),
    .we(sram_write),
    .addr(sram_write ? write_pointer : read_pointer),
    .wdata(store_entry),
    .rdata(sram_rdata)
  );

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 11'd0;
      read_pointer <= 11'd0;
      sram_count <= 12'd0;
      read_pending <= 1'b0;
    end else begin
      if (sram_write) begin
        write_pointer <= write_pointer + 11'd1;
      end
      if (sram_read) begin
        read_pointer <= read_pointer + 11'd1;
      end
      if (sram_write) begin
        sram_count <= sram_count + 12'd1;
      end else if (sram_read) begin
        sram_count <= sram_count - 12'd1;
      end
      read_pending <= sram_read;
    end
  end

  // head buffer
  assign push = bypass | read_pending;
  assign push_entry = read_pending ? sram_rdata : store_entry;
  assign pop_valid = head_count != 2'd0;
  assign pop = pop_valid & pop_ready;
  assign take_first = push & ((head_count == 2'd0) | ((head_count == 2'd1) & pop));
  assign take_second = push & (((head_count == 2'd1) & ~pop) | ((head_count == 2'd2) & pop));
  assign shift_down = pop & (head_count == 2'd2);

  always @(posedge clk) begin
    if (rst) begin
      head_count <= 2'd0;
    end else if (push & ~pop) begin
      head_count <= head_count + 2'd1;
    end else if (pop & ~push) begin
      head_count <= head_count - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (take_first) begin
      head_first <= push_entry;
    end else if (shift_down) begin
      head_first <= head_second;
    end
    if (take_second) begin
      head_second <= push_entry;
    end
  end

  assign pop_surface = head_first[38:36];
  assign pop_addr = head_first[35:0];

  // entries on their way to be dropped by a disabled walker do not count
  assign empty = ~(in_valid & enable) & ~(check_valid & check_counted) & ~store_valid & sram_empty & ~read_pending & ~pop_valid;

  // busy counts per surface
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : surface
      localparam [2:0] INDEX = s;

      reg  [11:0] count;
      wire        add;
      wire        remove;

      assign add = store_valid & (store_entry[38:36] == INDEX);
      assign remove = release_valid & (release_surface == INDEX);

      always @(posedge clk) begin
        if (rst) begin
          count <= 12'd0;
        end else if (add & ~remove) begin
          count <= count + 12'd1;
        end else if (remove & ~add) begin
          count <= count - 12'd1;
        end
      end

      // an entry between its enable check and its count still locks the descriptor
      assign busy[s] = (count != 12'd0) | add | (check_valid & check_counted & check_enabled & (check_slot == INDEX));
    end
  endgenerate

endmodule
