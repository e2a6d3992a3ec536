module header_buffer
  import dcc_pkg::*;
(
  input          clk,
  input          rst,
  input          scan_en,
  input  [15:0]  writeout_age,
  input          flush,

  // snoop in the port register (stage 1); the answer is given in stage 3
  input          snoop_valid,
  input  [29:0]  snoop_line,
  input  [5:0]   snoop_block,
  output         snoop_hit,
  output         snoop_ratio,

  // lookup, searched in its accept cycle and answered in its decide cycle
  input          lookup_accept,
  input  [29:0]  lookup_line,
  input          lookup_valid,
  input  [5:0]   lookup_block,
  output         lookup_ready,
  output         lookup_pending,
  output         lookup_linked,
  output [4:0]   lookup_link,

  // header line address of a tracker entry, written at allocation
  input          entry_write_valid,
  input  [4:0]   entry_write_index,
  input  [38:0]  entry_write_address,
  output         entry_write_busy,

  // merge of a retiring tracker entry
  input          merge_valid,
  input          merge_allowed,
  input  [4:0]   merge_entry,
  input  [29:0]  merge_line,
  input  [63:0]  merge_committed,
  input  [63:0]  merge_low,
  input          merge_linked,
  input  [4:0]   merge_link,
  output         merge_done,
  output         merge_abort,

  output         wc_hdr_valid,
  output [255:0] wc_hdr_data,
  output [38:0]  wc_hdr_addr,
  output [63:0]  wc_hdr_mask,
  input          wc_hdr_credit,

  output         empty
);

  // A record holds one header line, buffered, waiting to be sent, or sent
  // and waiting for its credit. Its pending mask is kept in flip-flops, and
  // its header line address, ratio mask and creation time in SRAM row r[4:1]
  // of bank r[0]. Row 16 + e[4:1] of bank e[0] holds the header line address
  // of tracker entry e.
  reg  [31:0]  buffered;
  reg  [31:0]  waiting;
  reg  [31:0]  sent;
  reg  [31:0]  holds;
  wire [31:0]  occupied = buffered | waiting | sent;
  wire [959:0] record_lines;
  wire [2047:0] record_pending;

  reg  [16:0]  now;

  integer i;

  // sram ports
  reg  [1:0]   bank_enable;
  reg  [1:0]   bank_write;
  reg  [7:0]   bank_address [0:1];
  reg  [255:0] bank_wdata [0:1];
  wire [255:0] bank_rdata [0:1];

  sram_256x256 u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_enable[0]),
    .we(bank_write[0]),
    .addr(bank_address[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  sram_256x256 u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_enable[1]),
    .we(bank_write[1]),
    .addr(bank_address[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  // snoop stage 1
  wire [31:0] snoop_found;
  reg         stage2_valid;
  reg  [31:0] stage2_match;
  reg  [5:0]  stage2_block;
  reg  [4:0]  stage2_record;
  reg  [4:0]  snoop_record;

  line_match u_snoop_match (
    .lines(record_lines),
    .enables(occupied),
    .key(snoop_line),
    .hits(snoop_found)
  );

  always @(*) begin
    snoop_record = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (snoop_found[i]) begin
        snoop_record = snoop_record | i[4:0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_match <= 32'd0;
    end else begin
      stage2_valid <= snoop_valid & (|snoop_found);
      stage2_match <= snoop_found & {32{snoop_valid}};
    end
    stage2_block <= snoop_block;
    stage2_record <= snoop_record;
  end

  // snoop stage 2: pending bit and the ratio read. The snoop ahead clears
  // its block one edge after this read, so a hit on the same block is its.
  reg  [63:0] stage2_column;
  reg  [31:0] stage2_bits;
  reg         stage3_hit;
  reg  [4:0]  stage3_record;
  reg  [5:0]  stage3_block;
  wire        stage2_behind = stage3_hit & (stage3_record == stage2_record) & (stage3_block == stage2_block);
  wire        stage2_pending;

  always @(*) begin
    stage2_column = 64'd0;
    stage2_column[stage2_block] = 1'b1;
    for (i = 0; i < 32; i = i + 1) begin
      stage2_bits[i] = |(record_pending[64*i +: 64] & stage2_column);
    end
  end

  assign stage2_pending = stage2_valid & ~stage2_behind & (|(stage2_match & stage2_bits));

  always @(posedge clk) begin
    if (rst) begin
      stage3_hit <= 1'b0;
    end else begin
      stage3_hit <= stage2_pending;
    end
    stage3_record <= stage2_record;
    stage3_block <= stage2_block;
  end

  // snoop stage 3: code from the row read at the end of stage 2, and the
  // clear. A hit clears the block in every state; a buffered line then waits
  // to be sent, and a line left without pending blocks is freed.
  wire [63:0] stage3_ratio_row = bank_rdata[stage3_record[0]][102:39];
  wire [31:0] stage3_onehot = {32{stage3_hit}} & (32'd1 << stage3_record) & occupied;
  wire        stage3_clear = |stage3_onehot;
  wire [63:0] stage3_column = 64'd1 << stage3_block;

  assign snoop_hit = stage3_hit;
  assign snoop_ratio = stage3_ratio_row[stage3_block];

  // pending mux, shared by the snoop clear, a merge, a lookup and a send
  reg  [31:0] mux_select;
  reg  [63:0] mux_pending;
  wire [31:0] merge_target_onehot;
  wire [31:0] lookup_found;
  wire [31:0] send_onehot;
  reg         merge_stage;
  reg         merge_new;
  reg  [4:0]  merge_record;
  reg         merge_read_bank;
  reg         send_stage;
  reg  [4:0]  send_record;
  wire        merge_uses_mux = merge_stage & ~merge_new;
  wire        lookup_uses_mux = lookup_valid & (|lookup_found) & ~stage3_clear & ~merge_uses_mux;
  wire        send_uses_mux = send_stage & ~stage3_clear & ~merge_uses_mux & ~lookup_uses_mux;

  always @(*) begin
    if (stage3_clear) begin
      mux_select = stage3_onehot;
    end else if (merge_uses_mux) begin
      mux_select = merge_target_onehot;
    end else if (lookup_uses_mux) begin
      mux_select = lookup_found;
    end else begin
      mux_select = send_onehot;
    end
    mux_pending = 64'd0;
    for (i = 0; i < 32; i = i + 1) begin
      mux_pending = mux_pending | ({64{mux_select[i]}} & record_pending[64*i +: 64]);
    end
  end

  wire [63:0] stage3_remaining = mux_pending & ~stage3_column;
  wire        stage3_emptied = stage3_clear & ~(|stage3_remaining);
  wire [31:0] snoop_leave = stage3_onehot & buffered;
  wire [31:0] snoop_free = {32{stage3_emptied}} & stage3_onehot & (buffered | waiting);
  wire [31:0] snoop_wait = snoop_leave & ~snoop_free;

  // lookup
  reg  [4:0]  lookup_index;
  reg  [31:0] lookup_match;
  wire [31:0] incoming_found;

  line_match u_lookup_match (
    .lines(record_lines),
    .enables(occupied),
    .key(lookup_line),
    .hits(incoming_found)
  );

  // a record freed after the search may be taken by another line
  always @(posedge clk) begin
    if (rst) begin
      lookup_match <= 32'd0;
    end else if (lookup_accept) begin
      lookup_match <= incoming_found;
    end else begin
      lookup_match <= lookup_match & occupied;
    end
  end

  assign lookup_found = lookup_match & occupied & {32{lookup_valid}};

  always @(*) begin
    lookup_index = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (lookup_found[i]) begin
        lookup_index = lookup_index | i[4:0];
      end
    end
  end

  assign lookup_ready = ~(|lookup_found) | lookup_uses_mux;
  assign lookup_pending = lookup_uses_mux & mux_pending[lookup_block];
  assign lookup_linked = |lookup_found;
  assign lookup_link = lookup_index;

  // merge path
  wire [31:0] free_records = ~occupied;
  wire [31:0] free_onehot = free_records & (~free_records + 32'd1);
  reg  [4:0]  free_index;

  // a linked record may have been freed and taken by another line since
  wire [31:0] link_onehot = 32'd1 << merge_link;
  reg  [29:0] link_line;

  always @(*) begin
    link_line = 30'd0;
    for (i = 0; i < 32; i = i + 1) begin
      link_line = link_line | ({30{link_onehot[i]}} & record_lines[30*i +: 30]);
    end
  end

  wire        link_current = merge_linked & (|(link_onehot & occupied)) & (link_line == merge_line);
  wire        link_live = link_current & (|(link_onehot & (buffered | waiting)));
  wire        link_sent = link_current & (|(link_onehot & sent));
  wire        merge_refuse = link_sent | (~link_live & ~(|free_records));
  wire        merge_read_target = link_live ? merge_link[0] : merge_entry[0];
  wire [7:0]  merge_read_row = link_live ? {4'd0, merge_link[4:1]} : {4'd1, merge_entry[4:1]};

  always @(*) begin
    free_index = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (free_onehot[i]) begin
        free_index = free_index | i[4:0];
      end
    end
  end

  assign merge_target_onehot = 32'd1 << merge_record;

  // bank users in order: snoop read, merge, entry write, send read, stamp read
  wire [1:0] snoop_bank_use = {stage2_pending & stage2_record[0], stage2_pending & ~stage2_record[0]};
  wire [1:0] merge_read_bank_want = {merge_read_target, ~merge_read_target};
  wire       merge_read_go = ~merge_stage & merge_valid & ~merge_refuse
                           & ~(|(snoop_bank_use & merge_read_bank_want));
  wire       merge_write_ok = merge_stage & merge_valid & merge_allowed & ~stage3_clear
                            & ~(|(snoop_bank_use & {merge_record[0], ~merge_record[0]}))
                            & (merge_new | (|(merge_target_onehot & (buffered | waiting))));
  wire [1:0] merge_write_use = {merge_write_ok & merge_record[0], merge_write_ok & ~merge_record[0]};
  wire [1:0] merge_read_use = {merge_read_go & merge_read_target, merge_read_go & ~merge_read_target};
  wire [1:0] merge_bank_use = merge_write_use | merge_read_use;

  assign merge_done = merge_write_ok;
  assign merge_abort = (~merge_stage & merge_valid & merge_refuse) | (merge_stage & ~merge_write_ok);

  // the line address row and the record row read at the last edge
  wire [119:0] merge_row = merge_read_bank ? bank_rdata[1][119:0] : bank_rdata[0][119:0];
  wire [63:0]  merge_ratio = merge_low & merge_committed;
  wire [255:0] merge_new_row = {136'd0, now, merge_ratio, merge_row[38:0]};
  // ratio bits of blocks no longer pending may be stale, so the merged
  // blocks overwrite theirs
  wire [63:0]  merge_old_ratio = (merge_row[102:39] & ~merge_committed) | merge_ratio;
  wire [255:0] merge_old_row = {136'd0, merge_row[119:103], merge_old_ratio, merge_row[38:0]};
  wire [255:0] merge_write_row = merge_new ? merge_new_row : merge_old_row;

  always @(posedge clk) begin
    if (rst) begin
      merge_stage <= 1'b0;
    end else begin
      merge_stage <= merge_read_go;
    end
    if (merge_read_go) begin
      merge_new <= ~link_live;
      merge_record <= link_live ? merge_link : free_index;
      merge_read_bank <= merge_read_target;
    end
  end

  // entry line address write, held until its bank is free
  reg        entry_pending;
  reg [4:0]  entry_index;
  reg [38:0] entry_address;
  wire [1:0] entry_bank_want = {entry_pending & entry_index[0], entry_pending & ~entry_index[0]};
  wire [1:0] entry_bank_use = entry_bank_want & ~snoop_bank_use & ~merge_bank_use;
  wire       entry_write_go = |entry_bank_use;

  assign entry_write_busy = entry_pending;

  always @(posedge clk) begin
    if (rst) begin
      entry_pending <= 1'b0;
    end else begin
      entry_pending <= entry_write_valid | (entry_pending & ~entry_write_go);
    end
    if (entry_write_valid) begin
      entry_index <= entry_write_index;
      entry_address <= entry_write_address;
    end
  end

  // buffered lines in order of creation
  reg  [4:0]  order [0:31];
  reg  [5:0]  order_count;
  reg  [31:0] order_hit;
  wire        order_empty = (order_count == 6'd0);
  wire [4:0]  head_record = order[0];
  wire        create = merge_done & merge_new;

  // stamp of the oldest line
  reg         stamp_valid;
  reg  [4:0]  stamp_record;
  reg  [16:0] head_stamp;
  reg         stamp_stage;
  reg  [4:0]  stamp_read_record;
  wire        stamp_known = stamp_valid & (stamp_record == head_record);
  wire [16:0] head_age = now - head_stamp;
  wire        head_expired = stamp_known & (head_age > {1'b0, writeout_age});

  // writeout of the oldest line, when a snoop leaves the order alone
  reg         cap_wanted;
  wire        cap_needed = cap_wanted & ~(|waiting) & ~(|sent);
  wire        snoop_removes = |snoop_leave;
  wire        writeout = ~order_empty & ~snoop_removes & (flush | head_expired | cap_needed);
  wire [31:0] writeout_onehot = {32{writeout}} & (32'd1 << head_record);
  wire [31:0] writeout_wait = writeout_onehot & holds;
  wire        remove_valid = snoop_removes | writeout;
  wire [4:0]  remove_record = snoop_removes ? stage3_record : head_record;

  always @(*) begin
    for (i = 0; i < 32; i = i + 1) begin
      order_hit[i] = (order[i] == remove_record) & (i < order_count);
    end
  end

  // entries at and above the removed one move down by one
  reg  [31:0] order_shift;
  wire [5:0]  order_kept = order_count - {5'd0, remove_valid};

  always @(*) begin
    order_shift[0] = remove_valid & order_hit[0];
    for (i = 1; i < 32; i = i + 1) begin
      order_shift[i] = order_shift[i-1] | (remove_valid & order_hit[i]);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      order_count <= 6'd0;
    end else begin
      order_count <= order_kept + {5'd0, create};
    end
    for (i = 0; i < 31; i = i + 1) begin
      if (create && order_kept == i[5:0]) begin
        order[i] <= merge_record;
      end else if (order_shift[i]) begin
        order[i] <= order[i+1];
      end
    end
    if (create && order_kept == 6'd31) begin
      order[31] <= merge_record;
    end
  end

  // sends in round-robin order, when a credit is held
  reg  [2:0]  credits;
  reg  [2:0]  pool_count;
  wire        pool_done = (pool_count == HDR_CREDITS[2:0]);
  reg  [4:0]  send_pointer;
  wire [31:0] send_above = waiting & ~((32'd1 << send_pointer) - 32'd1);
  wire [31:0] send_pick_from = (|send_above) ? send_above : waiting;
  wire [31:0] send_pick = send_pick_from & (~send_pick_from + 32'd1);
  reg  [4:0]  send_pick_index;
  wire        send_bank_want = send_pick_index[0];
  wire [1:0]  send_bank_free = ~snoop_bank_use & ~merge_bank_use & ~entry_bank_use;
  wire        send_read_go = ~send_stage & (|waiting) & pool_done & (credits != 3'd0)
                           & send_bank_free[send_bank_want];
  wire [1:0]  send_bank_use = {send_read_go & send_bank_want, send_read_go & ~send_bank_want};

  always @(*) begin
    send_pick_index = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (send_pick[i]) begin
        send_pick_index = send_pick_index | i[4:0];
      end
    end
  end

  assign send_onehot = 32'd1 << send_record;

  wire        send_live = |(send_onehot & waiting);
  wire        send_write = send_stage & send_uses_mux & send_live;
  wire [31:0] send_to_sent = {32{send_write}} & send_onehot;
  wire [255:0] send_row = bank_rdata[send_record[0]];

  always @(posedge clk) begin
    if (rst) begin
      send_stage <= 1'b0;
      send_pointer <= 5'd0;
    end else begin
      send_stage <= send_read_go;
      if (send_write) begin
        send_pointer <= send_record + 5'd1;
      end
    end
    if (send_read_go) begin
      send_record <= send_pick_index;
    end
  end

  // header write register
  reg          header_valid;
  reg  [255:0] header_data;
  reg  [38:0]  header_address;
  reg  [63:0]  header_mask;
  reg  [255:0] send_data;
  wire         header_clock;

  always @(*) begin
    send_data = 256'd0;
    for (i = 0; i < 64; i = i + 1) begin
      send_data[4*i] = mux_pending[i] & ~send_row[39+i];
      send_data[4*i+1] = mux_pending[i] & send_row[39+i];
    end
  end

  clock_gate u_header_gate (
    .clk(clk),
    .enable(send_write),
    .test_enable(scan_en),
    .gclk(header_clock)
  );

  always @(posedge clk) begin
    if (rst) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= send_write;
    end
  end

  always @(posedge header_clock) begin
    header_data <= send_data;
    header_address <= send_row[38:0];
    header_mask <= mux_pending;
  end

  assign wc_hdr_valid = header_valid;
  assign wc_hdr_data = header_data;
  assign wc_hdr_addr = header_address;
  assign wc_hdr_mask = header_mask;

  // The pool returned after reset comes first, so once it is complete every
  // credit returns the oldest sent line.
  reg         credit_in;
  reg  [4:0]  sent_order [0:3];
  reg  [1:0]  sent_head;
  reg  [1:0]  sent_tail;
  wire        credit_returns = credit_in & pool_done & (credits != HDR_CREDITS[2:0]);
  wire [31:0] credit_free = {32{credit_returns}} & (32'd1 << sent_order[sent_head]);

  always @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits <= 3'd0;
      pool_count <= 3'd0;
      sent_head <= 2'd0;
      sent_tail <= 2'd0;
    end else begin
      credit_in <= wc_hdr_credit;
      credits <= credits + {2'd0, credit_in & (credits != HDR_CREDITS[2:0])} - {2'd0, send_write};
      if (credit_in & ~pool_done) begin
        pool_count <= pool_count + 3'd1;
      end
      if (credit_returns) begin
        sent_head <= sent_head + 2'd1;
      end
      if (send_write) begin
        sent_tail <= sent_tail + 2'd1;
      end
    end
    if (send_write) begin
      sent_order[sent_tail] <= send_record;
    end
  end

  // stamp read of a new oldest line, lowest priority on its bank
  wire [1:0] stamp_bank_free = send_bank_free & ~send_bank_use;
  wire       stamp_read_go = ~stamp_stage & ~order_empty & ~stamp_known & stamp_bank_free[head_record[0]];
  wire [1:0] stamp_bank_use = {stamp_read_go & head_record[0], stamp_read_go & ~head_record[0]};
  wire [16:0] stamp_row = stamp_read_record[0] ? bank_rdata[1][119:103] : bank_rdata[0][119:103];

  always @(posedge clk) begin
    if (rst) begin
      stamp_stage <= 1'b0;
      stamp_valid <= 1'b0;
    end else begin
      stamp_stage <= stamp_read_go;
      if (create & order_empty) begin
        stamp_valid <= 1'b1;
      end else if (stamp_stage) begin
        stamp_valid <= 1'b1;
      end
    end
    if (create & order_empty) begin
      stamp_record <= merge_record;
      head_stamp <= now;
    end else if (stamp_stage) begin
      stamp_record <= stamp_read_record;
      head_stamp <= stamp_row;
    end
    if (stamp_read_go) begin
      stamp_read_record <= head_record;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      now <= 17'd0;
      cap_wanted <= 1'b0;
    end else begin
      now <= now + 17'd1;
      cap_wanted <= ~merge_stage & merge_valid & ~link_live & ~(|free_records);
    end
  end

  // bank ports
  always @(*) begin
    for (i = 0; i < 2; i = i + 1) begin
      bank_enable[i] = snoop_bank_use[i] | merge_bank_use[i] | entry_bank_use[i] | send_bank_use[i] | stamp_bank_use[i];
      bank_write[i] = merge_write_use[i] | entry_bank_use[i];
      if (snoop_bank_use[i]) begin
        bank_address[i] = {4'd0, stage2_record[4:1]};
      end else if (merge_read_use[i]) begin
        bank_address[i] = merge_read_row;
      end else if (merge_write_use[i]) begin
        bank_address[i] = {4'd0, merge_record[4:1]};
      end else if (entry_bank_use[i]) begin
        bank_address[i] = {4'd1, entry_index[4:1]};
      end else if (send_bank_use[i]) begin
        bank_address[i] = {4'd0, send_pick_index[4:1]};
      end else begin
        bank_address[i] = {4'd0, head_record[4:1]};
      end
      if (merge_write_use[i]) begin
        bank_wdata[i] = merge_write_row;
      end else begin
        bank_wdata[i] = {217'd0, entry_address};
      end
    end
  end

  // record state
  wire [31:0] create_onehot = {32{create}} & (32'd1 << merge_record);

  always @(posedge clk) begin
    if (rst) begin
      buffered <= 32'd0;
      waiting <= 32'd0;
      sent <= 32'd0;
    end else begin
      buffered <= (buffered & ~snoop_leave & ~writeout_onehot) | create_onehot;
      waiting <= (waiting & ~snoop_free & ~send_to_sent) | snoop_wait | writeout_wait;
      sent <= (sent & ~credit_free) | send_to_sent;
    end
  end

  // pending masks and lines, each record on its own gated clock
  wire [31:0] capture_onehot = stage3_clear ? stage3_onehot : ({32{merge_done}} & merge_target_onehot);
  wire [63:0] capture_data = stage3_clear ? stage3_remaining : (merge_new ? merge_committed : (mux_pending | merge_committed));

  // a line without pending blocks is freed rather than sent
  always @(posedge clk) begin
    if (rst) begin
      holds <= 32'd0;
    end else begin
      holds <= (holds & ~capture_onehot) | ({32{|capture_data}} & capture_onehot);
    end
  end

  genvar r;
  generate
    for (r = 0; r < 32; r = r + 1) begin : g_record
      wire        pending_clock;
      wire        line_clock;
      reg  [63:0] pending;
      reg  [29:0] line;

      clock_gate u_pending_gate (
        .clk(clk),
        .enable(capture_onehot[r]),
        .test_enable(scan_en),
        .gclk(pending_clock)
      );

      clock_gate u_line_gate (
        .clk(clk),
        .enable(create_onehot[r]),
        .test_enable(scan_en),
        .gclk(line_clock)
      );

      always @(posedge pending_clock) begin
        pending <= capture_data;
      end

      always @(posedge line_clock) begin
        line <= merge_line;
      end

      assign record_pending[64*r +: 64] = pending;
      assign record_lines[30*r +: 30] = line;
    end
  endgenerate

  assign empty = ~(|occupied) & pool_done & (credits == HDR_CREDITS[2:0]);

endmodule
