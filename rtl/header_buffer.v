module header_buffer
  import dcc_pkg::*;
(
  input          clk,
  input          rst,
  input          scan_en,
  input  [15:0]  writeout_age,
  input          flush,
  input          remap,

  // snoop in the port register (stage 1); the answer is given in stage 3
  input          snoop_valid,
  input  [35:0]  snoop_addr,
  input  [63:0]  snoop_column,
  input          snoop_same_ahead,
  input          snoop_line_ahead,
  input          snoop_same_two_ahead,
  output         snoop_hit,
  output         snoop_ratio,

  // the lookup's view of the buffer
  input  [29:0]  search_line,
  input  [63:0]  search_select,
  output [31:0]  view_found,
  output [127:0] view_bits,
  output         view_merge,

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
  input  [2:0]   merge_surface,
  input  [63:0]  merge_committed,
  input  [63:0]  merge_ratio,
  input          merge_linked,
  input  [4:0]   merge_link,
  input          merge_stale,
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
  reg  [31:0]   buffered;
  reg  [31:0]   waiting;
  reg  [31:0]   sent;
  wire [31:0]   occupied = buffered | waiting | sent;
  reg  [31:0]   stale;
  wire [959:0]  record_lines;
  wire [95:0]   record_surfaces;
  wire [2047:0] record_pending;

  reg  [16:0]   now;

  integer i;
  integer j;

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

  // snoop stage 1: line search and the pending bit of the block in every
  // record, selected by the block decoded ahead of the port register
  wire [31:0] snoop_lines;
  wire [31:0] snoop_found = snoop_lines & {32{snoop_valid}};
  reg  [31:0] snoop_bits;
  reg  [4:0]  snoop_record;

  line_match u_snoop_match (
    .lines(record_lines),
    .enables(occupied),
    .key(snoop_addr[35:6]),
    .hits(snoop_lines)
  );

  always @(*) begin
    snoop_record = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      snoop_bits[i] = |(record_pending[64*i +: 64] & snoop_column);
      if (snoop_found[i]) begin
        snoop_record = snoop_record | i[4:0];
      end
    end
  end

  reg         stage2_pending;
  reg  [31:0] stage2_found;
  reg  [4:0]  stage2_record;
  reg  [5:0]  stage2_block;
  reg         stage2_same_line;
  reg         stage3_hit;
  reg  [31:0] stage3_found;
  reg  [4:0]  stage3_record;
  reg  [63:0] stage3_column;
  reg  [63:0] stage3_remaining;

  // a merge into the snoop's line at this edge is read from the merge
  reg  [4:0]  merge_record;
  reg  [31:0] merge_target;
  wire [63:0] merge_pending;
  wire        snoop_merged = merge_done & snoop_valid & (snoop_addr[35:6] == merge_line);
  wire        merged_bit = |(merge_pending & snoop_column);

  // The snoop two ahead clears its block at the coming edge and the one
  // ahead at the edge after, both after this read, so a hit of either on the
  // same block is theirs.
  wire        snoop_two_ahead = stage3_hit & snoop_same_two_ahead;
  wire        snoop_ahead = stage2_pending & snoop_same_ahead;
  wire        snoop_pending = (snoop_merged ? merged_bit : (|(snoop_found & snoop_bits))) & ~snoop_two_ahead & ~snoop_ahead;

  always @(posedge clk) begin
    if (rst) begin
      stage2_pending <= 1'b0;
      stage2_found <= 32'd0;
    end else begin
      stage2_pending <= snoop_pending;
      stage2_found <= snoop_merged ? merge_target : snoop_found;
    end
    stage2_record <= snoop_merged ? merge_record : snoop_record;
    stage2_block <= snoop_addr[5:0];
    stage2_same_line <= snoop_line_ahead;
  end

  // snoop stage 2: bank read of the ratio on a hit, and the record's mask
  // without the block and without the block of the snoop ahead
  reg  [63:0] stage2_row;

  always @(*) begin
    stage2_row = 64'd0;
    for (i = 0; i < 32; i = i + 1) begin
      stage2_row = stage2_row | ({64{stage2_found[i]}} & record_pending[64*i +: 64]);
    end
  end

  wire        stage2_ahead = stage3_hit & stage2_same_line;
  wire [63:0] stage2_column = 64'd1 << stage2_block;
  wire [63:0] stage2_remaining = stage2_row & ~stage2_column & ~({64{stage2_ahead}} & stage3_column);
  wire [1:0]  snoop_use = {stage2_pending & stage2_record[0], stage2_pending & ~stage2_record[0]};

  always @(posedge clk) begin
    if (rst) begin
      stage3_hit <= 1'b0;
    end else begin
      stage3_hit <= stage2_pending;
    end
    stage3_found <= stage2_found;
    stage3_record <= stage2_record;
    stage3_column <= stage2_column;
    stage3_remaining <= stage2_remaining;
  end

  // snoop stage 3: code from the row read at the last edge, and the clear.
  // A hit clears the block in every state; a buffered line then waits to be
  // sent, and a line left without pending blocks is freed.
  wire [63:0] ratio_bits = (bank_rdata[0][102:39] & {64{~stage3_record[0]}}) | (bank_rdata[1][102:39] & {64{stage3_record[0]}});
  wire        stage3_emptied = ~(|stage3_remaining);
  wire [31:0] clear_onehot = {32{stage3_hit}} & stage3_found & occupied;
  wire        clearing = |clear_onehot;
  wire [31:0] snoop_leave = clear_onehot & buffered;
  wire [31:0] snoop_free = {32{stage3_emptied}} & clear_onehot & (buffered | waiting);
  wire [31:0] snoop_wait = snoop_leave & ~snoop_free;
  wire        snoop_removes = |snoop_leave;

  assign snoop_hit = stage3_hit;
  assign snoop_ratio = |(ratio_bits & stage3_column);

  // record changes
  wire [31:0] create_onehot;
  wire [31:0] merge_onehot;
  wire [31:0] writeout_onehot;
  wire [31:0] send_to_sent;
  wire [31:0] credit_free;
  wire [31:0] freed = snoop_free | credit_free;

  // Lookup view: the records of the line as they will be after the next
  // edge, and the block's pending bit in every record as it is now, in four
  // parts for each record, one for each quarter of the blocks. A merge
  // into the line at the edge is only flagged, and the lookup reads again.
  wire [31:0] search_lines;
  reg  [127:0] search_bits;
  reg  [31:0] viewed_found;
  reg  [127:0] viewed_bits;
  reg         viewed_merge;
  reg         merge_new;

  line_match u_search_match (
    .lines(record_lines),
    .enables(occupied & ~freed),
    .key(search_line),
    .hits(search_lines)
  );

  always @(*) begin
    for (i = 0; i < 32; i = i + 1) begin
      for (j = 0; j < 4; j = j + 1) begin
        search_bits[4*i+j] = |(record_pending[64*i+16*j +: 16] & search_select[16*j +: 16]);
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      viewed_found <= 32'd0;
      viewed_merge <= 1'b0;
    end else begin
      viewed_found <= search_lines;
      viewed_merge <= merge_done & (merge_line == search_line);
    end
    viewed_bits <= search_bits;
  end

  assign view_found = viewed_found;
  assign view_bits = viewed_bits;
  assign view_merge = viewed_merge;

  // free record, lowest first, for a merge that makes a new record
  wire [31:0] free_records = ~occupied;
  wire [31:0] free_onehot = free_records & (~free_records + 32'd1);
  reg         free_any;
  reg  [4:0]  free_index;
  reg  [4:0]  free_lowest;

  always @(*) begin
    free_lowest = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (free_onehot[i]) begin
        free_lowest = free_lowest | i[4:0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      free_any <= 1'b0;
    end else begin
      free_any <= |free_records;
    end
    free_index <= free_lowest;
  end

  // bank users after the snoop, in order: merge, entry write, send, stamp
  localparam [2:0] MERGE_IDLE = 3'd0;
  localparam [2:0] MERGE_CHECK = 3'd1;
  localparam [2:0] MERGE_READ = 3'd2;
  localparam [2:0] MERGE_DATA = 3'd3;
  localparam [2:0] MERGE_WRITE = 3'd4;

  localparam [1:0] SEND_IDLE = 2'd0;
  localparam [1:0] SEND_READ = 2'd1;
  localparam [1:0] SEND_DATA = 2'd2;
  localparam [1:0] SEND_OUT = 2'd3;

  reg  [2:0]   merge_state;
  reg          merge_read_bank;
  reg  [7:0]   merge_read_row;
  reg  [119:0] merge_row;
  reg  [63:0]  merge_kept;

  reg          entry_pending;
  reg  [4:0]   entry_index;
  reg  [38:0]  entry_address;

  reg  [1:0]   send_state;
  reg  [4:0]   send_record;
  reg  [31:0]  send_onehot;

  reg          stamp_request;
  reg          stamp_stage;
  reg  [4:0]   stamp_read_record;

  wire         merge_reading = (merge_state == MERGE_READ);
  wire         merge_writing = (merge_state == MERGE_WRITE);
  wire         merge_bank = merge_writing ? merge_record[0] : merge_read_bank;
  wire [1:0]   merge_want = {2{merge_reading | merge_writing}} & {merge_bank, ~merge_bank};
  wire [1:0]   entry_want = {entry_pending & entry_index[0], entry_pending & ~entry_index[0]};
  wire [1:0]   send_want = {2{send_state == SEND_READ}} & {send_record[0], ~send_record[0]};
  wire [1:0]   stamp_want = {stamp_request & stamp_read_record[0], stamp_request & ~stamp_read_record[0]};

  // A send read is held back while a merge read goes ahead on either bank,
  // because both rows come through the one pending mux in the next cycle.
  wire [1:0]   merge_use = merge_want & ~snoop_use;
  wire         merge_read_go = merge_reading & (|merge_use);
  wire [1:0]   entry_use = entry_want & ~snoop_use & ~merge_want;
  wire [1:0]   send_use = send_want & ~snoop_use & ~merge_want & ~entry_want & {2{~merge_read_go}};
  wire [1:0]   stamp_use = stamp_want & ~snoop_use & ~merge_want & ~entry_want & ~send_want;
  wire         merge_go = |merge_use;
  wire         send_read_go = |send_use;
  wire         stamp_read_go = |stamp_use;

  always @(*) begin
    for (i = 0; i < 2; i = i + 1) begin
      bank_enable[i] = snoop_use[i] | merge_use[i] | entry_use[i] | send_use[i] | stamp_use[i];
      bank_write[i] = (merge_use[i] & merge_writing) | entry_use[i];
      if (snoop_use[i]) begin
        bank_address[i] = {4'd0, stage2_record[4:1]};
      end else if (merge_want[i]) begin
        bank_address[i] = merge_writing ? {4'd0, merge_record[4:1]} : merge_read_row;
      end else if (entry_want[i]) begin
        bank_address[i] = {4'd1, entry_index[4:1]};
      end else if (send_want[i]) begin
        bank_address[i] = {4'd0, send_record[4:1]};
      end else begin
        bank_address[i] = {4'd0, stamp_read_record[4:1]};
      end
      bank_wdata[i] = {136'd0, merge_row[119:39], (merge_want[i] & merge_writing) ? merge_row[38:0] : entry_address};
    end
  end

  // one pending mux, for a merge or a send in the cycle after its row read
  reg  [63:0] data_pending;
  reg  [31:0] data_select;

  always @(posedge clk) begin
    data_select <= merge_read_go ? merge_target : send_onehot;
  end

  always @(*) begin
    data_pending = 64'd0;
    for (i = 0; i < 32; i = i + 1) begin
      data_pending = data_pending | ({64{data_select[i]}} & record_pending[64*i +: 64]);
    end
  end

  // merge path
  // A linked record may have been freed and taken by another line since, so
  // its line and state are read in the first cycle of the merge. They may
  // change before the write, which checks the record again.
  wire [31:0] link_onehot = 32'd1 << merge_link;
  reg  [29:0] link_select;
  reg  [2:0]  link_surface_select;
  reg  [29:0] link_line;
  reg  [2:0]  link_surface;
  reg         link_occupied;
  reg         link_open;
  reg         link_closed;
  reg         link_stale;

  always @(*) begin
    link_select = 30'd0;
    link_surface_select = 3'd0;
    for (i = 0; i < 32; i = i + 1) begin
      link_select = link_select | ({30{link_onehot[i]}} & record_lines[30*i +: 30]);
      link_surface_select = link_surface_select | ({3{link_onehot[i]}} & record_surfaces[3*i +: 3]);
    end
  end

  always @(posedge clk) begin
    link_line <= link_select;
    link_surface <= link_surface_select;
    link_occupied <= merge_linked & (|(link_onehot & occupied));
    link_open <= |(link_onehot & (buffered | waiting));
    link_closed <= |(link_onehot & sent);
    link_stale <= |(link_onehot & stale);
  end

  wire         link_current = link_occupied & (link_line == merge_line);
  wire         link_live = link_current & link_open;
  wire         link_sent = link_current & link_closed;
  wire         merge_checking = (merge_state == MERGE_CHECK) & merge_valid;
  // A record takes the blocks of an entry only where both were made through
  // one surface since the last descriptor rewrite, because their header line
  // addresses may differ otherwise. Such a merge waits for the record to
  // leave, and a record of another surface is marked stale so that it leaves
  // at once.
  wire         link_foreign = link_current & (link_surface != merge_surface);
  wire         merge_refuse = link_sent | (~link_live & ~free_any) | (link_current & (link_stale | merge_stale)) | link_foreign;
  wire [31:0]  foreign_onehot = {32{merge_checking & link_foreign}} & link_onehot;
  wire         target_live = |(merge_target & (buffered | waiting));
  wire         merge_try = merge_writing & merge_valid & merge_go & ~clearing;
  wire         merge_fit = merge_allowed & (merge_new | target_live);

  assign merge_done = merge_try & merge_fit;
  assign merge_pending = merge_new ? merge_committed : (merge_kept | merge_committed);
  assign merge_abort = (merge_checking & merge_refuse) | (merge_try & ~merge_fit);
  assign create_onehot = {32{merge_done & merge_new}} & merge_target;
  assign merge_onehot = {32{merge_done}} & merge_target;

  // records from before a descriptor rewrite
  always @(posedge clk) begin
    if (rst) begin
      stale <= 32'd0;
    end else begin
      stale <= ({32{merge_stale | remap}} & create_onehot)
              | (~create_onehot & ~freed & (stale | ({32{remap}} & occupied) | foreign_onehot));
    end
  end

  // the line address row and the record row read at the last edge
  wire [119:0] merge_read = merge_read_bank ? bank_rdata[1][119:0] : bank_rdata[0][119:0];

  // ratio bits of blocks no longer pending may be stale, so the merged
  // blocks overwrite theirs
  wire [63:0]  merge_old_ratio = (merge_read[102:39] & ~merge_committed) | merge_ratio;

  always @(posedge clk) begin
    if (rst) begin
      merge_state <= MERGE_IDLE;
    end else if (~merge_valid) begin
      merge_state <= MERGE_IDLE;
    end else begin
      case (merge_state)
        MERGE_IDLE: merge_state <= MERGE_CHECK;
        MERGE_CHECK: merge_state <= merge_refuse ? MERGE_IDLE : MERGE_READ;
        MERGE_READ: merge_state <= merge_go ? MERGE_DATA : MERGE_READ;
        MERGE_DATA: merge_state <= MERGE_WRITE;
        default: merge_state <= merge_try ? MERGE_IDLE : MERGE_WRITE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (merge_checking) begin
      merge_new <= ~link_live;
      merge_record <= link_live ? merge_link : free_index;
      merge_target <= link_live ? link_onehot : (32'd1 << free_index);
      merge_read_bank <= link_live ? merge_link[0] : merge_entry[0];
      merge_read_row <= link_live ? {4'd0, merge_link[4:1]} : {4'd1, merge_entry[4:1]};
    end
    if (merge_state == MERGE_DATA) begin
      merge_row <= merge_new ? {now, merge_ratio, merge_read[38:0]}
                             : {merge_read[119:103], merge_old_ratio, merge_read[38:0]};
      merge_kept <= data_pending;
    end
  end

  // entry line address write, held until its bank is free
  assign entry_write_busy = entry_pending;

  always @(posedge clk) begin
    if (rst) begin
      entry_pending <= 1'b0;
    end else begin
      entry_pending <= entry_write_valid | (entry_pending & ~(|entry_use));
    end
    if (entry_write_valid) begin
      entry_index <= entry_write_index;
      entry_address <= entry_write_address;
    end
  end

  // buffered lines in order of creation
  wire [4:0]  head_record;
  wire        order_empty;
  wire        create_at_head;
  wire        create = merge_done & merge_new;

  // Stamp of the oldest line. A line created at the head gives its stamp one
  // edge later, from the merge registers, which hold until the next merge
  // reads its row. The age is formed over three edges, so a line is written
  // out for its age up to four cycles late.
  reg         stamp_valid;
  reg  [4:0]  stamp_record;
  reg  [16:0] head_stamp;
  reg         created_head;
  reg         head_known;
  reg  [4:0]  known_record;
  reg  [9:0]  age_low;
  reg  [7:0]  now_high;
  reg  [7:0]  stamp_high;
  reg         head_aged;
  reg  [4:0]  aged_record;
  reg  [16:0] head_age;
  reg         head_expired;
  reg  [4:0]  expired_record;
  wire [31:0] head_onehot = 32'd1 << head_record;
  wire        head_buffered = ~order_empty & (|(head_onehot & buffered));
  wire        stamp_known = stamp_valid & (stamp_record == head_record);

  // writeout of the oldest line, when a snoop leaves the order alone
  reg         cap_wanted;
  wire        cap_needed = cap_wanted & ~(|waiting) & ~(|sent);
  wire        head_old = head_expired & (expired_record == head_record);
  // A stale line is written out at once, so that the new record of its line
  // does not wait for its age.
  wire        stale_buffered = |(stale & buffered);
  wire        writeout = head_buffered & ~snoop_removes & (flush | head_old | cap_needed | stale_buffered);

  assign writeout_onehot = {32{writeout}} & head_onehot;

  // A record number can come back to the head under a new line, so a stamp
  // is dropped when its record leaves the order, and so is a stamp read
  // whose record leaves before the read ends.
  wire        order_remove = snoop_removes | writeout;
  wire [4:0]  removed_record = snoop_removes ? stage3_record : head_record;
  wire        stamp_removed = order_remove & (removed_record == stamp_record);
  wire        read_removed = order_remove & (removed_record == stamp_read_record);
  wire        created_removed = order_remove & (removed_record == merge_record);
  reg         read_lost;
  wire        read_taken = stamp_stage & ~read_lost & ~read_removed;

  header_order u_order (
    .clk(clk),
    .rst(rst),
    .create_valid(create),
    .create_record(merge_record),
    .remove_valid(order_remove),
    .remove_record(removed_record),
    .head_record(head_record),
    .empty(order_empty),
    .create_at_head(create_at_head)
  );

  always @(posedge clk) begin
    if (rst) begin
      stamp_request <= 1'b0;
      stamp_stage <= 1'b0;
      stamp_valid <= 1'b0;
      created_head <= 1'b0;
      head_known <= 1'b0;
      head_aged <= 1'b0;
      head_expired <= 1'b0;
    end else begin
      stamp_request <= (stamp_request & ~stamp_read_go) | (~stamp_request & ~stamp_stage & ~created_head & head_buffered & ~stamp_known);
      stamp_stage <= stamp_read_go;
      created_head <= create_at_head;
      if (created_head) begin
        stamp_valid <= ~created_removed;
      end else if (read_taken) begin
        stamp_valid <= 1'b1;
      end else if (stamp_removed) begin
        stamp_valid <= 1'b0;
      end
      head_known <= head_buffered & stamp_known & ~stamp_removed;
      head_aged <= head_known & ~stamp_removed;
      head_expired <= head_aged & ~stamp_removed & (head_age > {1'b0, writeout_age});
    end
    if (stamp_request | stamp_stage) begin
      read_lost <= read_lost | read_removed;
    end else begin
      read_lost <= order_remove & (removed_record == head_record);
    end
    if (~stamp_request) begin
      stamp_read_record <= head_record;
    end
    if (created_head) begin
      stamp_record <= merge_record;
      head_stamp <= merge_row[119:103];
    end else if (read_taken) begin
      stamp_record <= stamp_read_record;
      head_stamp <= stamp_read_record[0] ? bank_rdata[1][119:103] : bank_rdata[0][119:103];
    end
    age_low <= {1'b0, now[8:0]} - {1'b0, head_stamp[8:0]};
    now_high <= now[16:9];
    stamp_high <= head_stamp[16:9];
    known_record <= head_record;
    head_age <= {now_high - stamp_high - {7'd0, age_low[9]}, age_low[8:0]};
    aged_record <= known_record;
    expired_record <= aged_record;
  end

  // sends in round-robin order from the record above the last one sent,
  // when a credit is held
  reg          header_valid;
  reg  [255:0] header_data;
  reg  [38:0]  header_address;
  reg  [63:0]  header_mask;
  reg  [2:0]   credits;
  reg  [2:0]   pool_count;
  wire         pool_done = (pool_count == HDR_CREDITS[2:0]);
  reg  [31:0]  send_after;
  reg  [31:0]  send_below;
  wire [31:0]  send_above = waiting & send_after;
  wire [31:0]  send_pick_from = (|send_above) ? send_above : waiting;
  wire [31:0]  send_pick = send_pick_from & (~send_pick_from + 32'd1);
  reg  [4:0]   send_pick_index;
  reg          send_spoiled;
  wire         send_start = (send_state == SEND_IDLE) & (|waiting) & pool_done & (credits != 3'd0);
  wire         send_cleared = |(clear_onehot & send_onehot);
  wire         send_merged = merge_writing & (merge_record == send_record);
  wire         send_live = |(send_onehot & waiting);
  // A send gives way to a snoop of its line in stage 1 and to a hit in stage
  // 2 or 3, because the render backend owns the block from its snoop's port edge.
  wire         send_snooped = (|(snoop_found & send_onehot)) | (stage2_pending & (|(stage2_found & send_onehot)));
  wire         send_blocked = send_spoiled | send_cleared | send_snooped;
  wire         send_write = (send_state == SEND_OUT) & send_live & ~send_blocked & (|header_mask);
  wire [102:0] send_row = send_record[0] ? bank_rdata[1][102:0] : bank_rdata[0][102:0];

  always @(*) begin
    send_pick_index = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (send_pick[i]) begin
        send_pick_index = send_pick_index | i[4:0];
      end
    end
    send_below = send_onehot;
    send_below = send_below | (send_below >> 1);
    send_below = send_below | (send_below >> 2);
    send_below = send_below | (send_below >> 4);
    send_below = send_below | (send_below >> 8);
    send_below = send_below | (send_below >> 16);
  end

  assign send_to_sent = {32{send_write}} & send_onehot;

  always @(posedge clk) begin
    if (rst) begin
      send_state <= SEND_IDLE;
      send_after <= 32'hffff_ffff;
    end else begin
      case (send_state)
        SEND_IDLE: send_state <= send_start ? SEND_READ : SEND_IDLE;
        SEND_READ: send_state <= ~send_live ? SEND_IDLE : (send_read_go ? SEND_DATA : SEND_READ);
        SEND_DATA: send_state <= SEND_OUT;
        default: send_state <= SEND_IDLE;
      endcase
      if (send_write) begin
        send_after <= ~send_below;
      end
    end
    if (send_start) begin
      send_record <= send_pick_index;
      send_onehot <= send_pick;
    end
    // A merge into the record may write its row after this read, so the
    // send gives way to any merge that is writing when the row arrives.
    if (send_state == SEND_DATA) begin
      send_spoiled <= send_merged;
    end
  end

  // Header write register, loaded from the row read and the pending mask in
  // the cycle after the read. Its valid follows one edge later, once the
  // record is seen still waiting and untouched. No snoop can clear a block of
  // the record at the load itself, because the snoop's bank read would have
  // held back the row read.
  reg  [255:0] send_data;
  wire [63:0]  send_mask = data_pending;
  wire         header_clock;

  always @(*) begin
    send_data = 256'd0;
    for (i = 0; i < 64; i = i + 1) begin
      send_data[4*i] = send_mask[i] & ~send_row[39+i];
      send_data[4*i+1] = send_mask[i] & send_row[39+i];
    end
  end

  clock_gate u_header_gate (
    .clk(clk),
    .enable(send_state == SEND_DATA),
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
    header_mask <= send_mask;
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

  assign credit_free = {32{credit_returns}} & (32'd1 << sent_order[sent_head]);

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

  always @(posedge clk) begin
    if (rst) begin
      now <= 17'd0;
      cap_wanted <= 1'b0;
    end else begin
      now <= now + 17'd1;
      cap_wanted <= ~free_any & (cap_wanted | (merge_checking & ~link_live));
    end
  end

  // record state
  always @(posedge clk) begin
    if (rst) begin
      buffered <= 32'd0;
      waiting <= 32'd0;
      sent <= 32'd0;
    end else begin
      buffered <= (buffered & ~snoop_leave & ~writeout_onehot) | create_onehot;
      waiting <= (waiting & ~snoop_free & ~send_to_sent) | snoop_wait | writeout_onehot;
      sent <= (sent & ~credit_free) | send_to_sent;
    end
  end

  // pending masks and lines, each record on its own gated clock
  // The gates open on registered conditions that cover every capture, and
  // the exact capture selects the data. The exact conditions come from this
  // cycle's snoop and lookup searches, too late for a clock gate's setup.
  wire [31:0] capture_onehot = clearing ? clear_onehot : merge_onehot;
  wire [63:0] capture_data = clearing ? stage3_remaining : merge_pending;
  wire [31:0] merge_open = {32{merge_writing & merge_valid}} & merge_target;
  wire [31:0] pending_open = ({32{stage3_hit}} & stage3_found & occupied) | merge_open;
  wire [31:0] line_open = {32{merge_new}} & merge_open;

  genvar r;
  generate
    for (r = 0; r < 32; r = r + 1) begin : g_record
      wire        pending_clock;
      wire        line_clock;
      reg  [63:0] pending;
      reg  [29:0] line;
      reg  [2:0]  surface;

      clock_gate u_pending_gate (
        .clk(clk),
        .enable(pending_open[r]),
        .test_enable(scan_en),
        .gclk(pending_clock)
      );

      clock_gate u_line_gate (
        .clk(clk),
        .enable(line_open[r]),
        .test_enable(scan_en),
        .gclk(line_clock)
      );

      always @(posedge pending_clock) begin
        if (capture_onehot[r]) begin
          pending <= capture_data;
        end
      end

      always @(posedge line_clock) begin
        if (create_onehot[r]) begin
          line <= merge_line;
          surface <= merge_surface;
        end
      end

      assign record_pending[64*r +: 64] = pending;
      assign record_lines[30*r +: 30] = line;
      assign record_surfaces[3*r +: 3] = surface;
    end
  endgenerate

  assign empty = ~(|occupied) & pool_done & (credits == HDR_CREDITS[2:0]);

endmodule
