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

  // Ready admits an entry only while the sram holds 2041 or fewer, and up to
  // three admitted entries can still be on their way to it, so it never
  // holds more than 2044.
  localparam [11:0] SRAM_ROOM = 12'd2042;

  reg         ready;
  reg         flush_waiting;
  reg         flush_clear;
  reg         idle_clear;

  reg         in_valid;
  reg  [2:0]  in_slot;
  reg  [35:0] in_addr;

  reg         fetch_valid;
  reg         fetch_counted;
  reg         fetch_enabled;
  reg  [29:0] fetch_base;
  reg  [29:0] fetch_count;
  reg  [2:0]  fetch_slot;
  reg  [35:0] fetch_addr;

  reg         carry_valid;
  reg         carry_counted;
  reg         carry_enabled;
  reg  [8:0]  carry_above;
  reg  [8:0]  carry_below;
  reg  [2:0]  carry_slot;
  reg  [35:0] carry_addr;

  reg         store_valid;
  reg  [38:0] store_entry;
  reg  [7:0]  store_add;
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
  wire        room;
  wire [29:0] fetch_line;
  wire [29:1] range_sum;
  wire [29:0] range_carry;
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

  // generate terms of the five 6-bit chunks of x + y + 1, and propagate
  // terms of chunks 1 to 4
  function [8:0] chunk_terms(input [29:0] x, input [29:0] y);
    integer k;
    integer i;
    reg carry;
    begin
      for (k = 0; k < 5; k = k + 1) begin
        carry = k == 0;
        for (i = 6 * k; i < 6 * k + 6; i = i + 1) begin
          carry = (x[i] & y[i]) | ((x[i] ^ y[i]) & carry);
        end
        chunk_terms[k] = carry;
        if (k > 0) begin
          chunk_terms[4 + k] = &(x[6 * k +: 6] ^ y[6 * k +: 6]);
        end
      end
    end
  endfunction

  function carry_out(input [8:0] terms);
    integer k;
    begin
      carry_out = terms[0];
      for (k = 1; k < 5; k = k + 1) begin
        carry_out = terms[k] | (terms[4 + k] & carry_out);
      end
    end
  endfunction

  // port handshake
  assign accepted = rb_inv_valid & ready;
  assign drained = empty & sequencer_empty;
  assign room = sram_count < SRAM_ROOM;

  // The ready register looks one cycle ahead, so it rises only for an
  // invalidation it has already seen, or while everything is idle. A flush
  // can then never slip in behind an entry that is still in flight. The
  // port bits only steer the last gates in front of the register.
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
      if (rb_inv_valid) begin
        ready <= ~ready & (rb_inv_flush ? flush_clear : room);
      end else begin
        ready <= idle_clear;
      end
    end
  end

  assign rb_inv_ready = ready;
  assign flush_req = flush_waiting;

  // port register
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

  // surface check, descriptor fetch
  always @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    fetch_counted <= enable;
    fetch_enabled <= surface_enable[in_slot];
    fetch_base <= block_base[in_slot * 30 +: 30];
    fetch_count <= line_count[in_slot * 30 +: 30];
    fetch_slot <= in_slot;
    fetch_addr <= in_addr;
  end

  // surface check, carries by chunk
  // The range test needs two carries. line >= base is the carry out of
  // line + ~base + 1, and line >= base + count is bit 31 of
  // line + ~base + ~count + 2, whose three terms are first reduced in
  // carry-save form. Both are formed here as 6-bit chunk generate and
  // propagate terms and finished in the next stage, so that neither stage
  // holds a long carry chain.
  assign fetch_line = fetch_addr[35:6];
  assign range_sum = fetch_line[29:1] ^ ~fetch_base[29:1] ^ ~fetch_count[29:1];
  assign range_carry = (fetch_line & ~fetch_base) | (fetch_line & ~fetch_count) | (~fetch_base & ~fetch_count);

  always @(posedge clk) begin
    if (rst) begin
      carry_valid <= 1'b0;
    end else begin
      carry_valid <= fetch_valid;
    end
  end

  always @(posedge clk) begin
    carry_counted <= fetch_counted;
    carry_enabled <= fetch_enabled;
    carry_above <= chunk_terms(fetch_line, ~fetch_base);
    carry_below <= chunk_terms({1'b0, range_sum}, range_carry);
    carry_slot <= fetch_slot;
    carry_addr <= fetch_addr;
  end

  // surface check, range
  assign in_surface = carry_enabled & carry_out(carry_above) & ~carry_out(carry_below);
  assign keep = carry_valid & carry_counted & in_surface;

  always @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
      store_add <= 8'd0;
      error_pulse <= 1'b0;
    end else begin
      store_valid <= keep;
      store_add <= {8{keep}} & (8'd1 << carry_slot);
      error_pulse <= carry_valid & carry_counted & ~in_surface;
    end
  end

  always @(posedge clk) begin
    store_entry <= {carry_slot, carry_addr};
  end

  assign error_event = error_pulse;

  // sram schedule
  // Entries arrive at most every other cycle, so a write always leaves the
  // next cycle free for a read. The count's upper half steps only when its
  // lower half wraps, to keep the update off a 12-bit carry chain.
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
        sram_count[5:0] <= sram_count[5:0] + 6'd1;
      end else if (sram_read) begin
        sram_count[5:0] <= sram_count[5:0] - 6'd1;
      end
      if (sram_write & (&sram_count[5:0])) begin
        sram_count[11:6] <= sram_count[11:6] + 6'd1;
      end else if (sram_read & ~(|sram_count[5:0])) begin
        sram_count[11:6] <= sram_count[11:6] - 6'd1;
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
  assign empty = ~(in_valid & enable) & ~(fetch_valid & fetch_counted) & ~(carry_valid & carry_counted) & ~store_valid
               & sram_empty & ~read_pending & ~pop_valid;

  // busy counts per surface
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : surface
      localparam [2:0] INDEX = s;

      reg  [11:0] count;
      wire        add;
      wire        remove;
      wire        checking;

      assign add = store_add[s];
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
      assign checking = (fetch_valid & fetch_counted & fetch_enabled & (fetch_slot == INDEX))
                      | (carry_valid & carry_counted & carry_enabled & (carry_slot == INDEX));
      assign busy[s] = (count != 12'd0) | add | checking;
    end
  endgenerate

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
    if (reset_seen && !rst) begin
      assert (sram_count <= 12'd2044);
    end
  end
`endif

endmodule
