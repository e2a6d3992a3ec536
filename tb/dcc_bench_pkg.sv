package dcc_bench_pkg;

  import dcc_ref_pkg::*;

  localparam int WEST_LATENCY = 6;
  localparam int EAST_LATENCY = 6;
  localparam int SNOOP_LATENCY = 4;
  localparam int ORDER_WINDOW = 9;
  localparam int SNOOP_CHECK_DELAY = 16;

  typedef struct {
    bit rst_n;
    bit l2_req_valid;
    bit [1:0] l2_req_slice;
    bit [3:0] l2_req_slot;
    bit [35:0] l2_req_addr;
    bit [3:0] l2_ret_ready;
    bit [3:0] wc_blk_valid;
    bit [255:0] wc_blk_data [4];
    bit [35:0] wc_blk_addr [4];
    bit [1:0] wc_blk_beat [4];
    bit [3:0] wc_blk_last;
    bit wc_hdr_valid;
    bit [255:0] wc_hdr_data;
    bit [38:0] wc_hdr_addr;
    bit [63:0] wc_hdr_mask;
    bit rb_snoop_hit;
    bit [3:0] rb_snoop_hdr;
    bit rb_inv_ready;
  } sample_t;

  typedef struct {
    bit l2_req_ready;
    bit [3:0] l2_ret_valid;
    bit [255:0] l2_ret_data [4];
    bit [3:0] l2_ret_slot [4];
    bit [2:0] l2_ret_beat [4];
    bit [3:0] l2_ret_hdr [4];
    bit [3:0] wc_blk_credit;
    bit wc_hdr_credit;
    bit rb_snoop_valid;
    bit [35:0] rb_snoop_addr;
    bit rb_inv_valid;
    bit rb_inv_flush;
    bit [2:0] rb_inv_slot;
    bit [35:0] rb_inv_addr;
  } drive_t;

  typedef struct {
    logic [2047:0] rows;
    bit [3:0] hdr;
    logic [2047:0] shadow;
    int read_ids [$];
    int pending_header;
    bit inconsistent;
    bit needs_rebuild;
    int last_snoop_edge;
    int first_inv_edge;
  } block_t;

  typedef struct {
    bit [35:0] addr;
    int slice;
    int slot;
    int epoch;
    int accept_edge;
    logic [2047:0] data;
    bit [3:0] hdr;
    int code;
    int rows;
    logic [1023:0] stream;
    int returned;
    int overwrite_edge;
    int commit_edge;
    int beats;
    int last_port_edge;
    int header_edge;
    int header_write;
    int credit_edge;
    int hit_edge;
    int late_snoop_edge;
    bit may_cancel;
    bit committed;
  } read_t;

  typedef struct {
    int read_id;
    int beat;
    int due;
  } beat_t;

  typedef struct {
    bit active;
    bit [35:0] addr;
    int read_id;
    int beats;
    int prev_port_edge;
    logic [1023:0] stream;
  } assembly_t;

  typedef struct {
    int port_edge;
    bit [38:0] addr;
    bit [63:0] mask;
    bit [255:0] data;
  } header_write_t;

  typedef struct {
    bit enable;
    bit [29:0] block_base;
    bit [29:0] line_count;
    bit [38:0] header_base;
  } surface_t;

  typedef struct {
    bit flush;
    bit [2:0] slot;
    bit [35:0] addr;
    int not_before;
    int shader_edge;
  } invalidation_t;

  typedef struct {
    bit [35:0] addr;
    bit shader;
    bit [2:0] slot;
  } snoop_request_t;

  // run state
  int edge_count = 0;
  real first_stamp = 0.0;
  real period = 0.0;
  int errors = 0;
  int error_limit = 25;
  int seed = 1;
  longint unsigned rng_state = 64'h9e3779b97f4a7c15;
  drive_t drive;
  int epoch = 0;
  int reset_fall_edge = 2;
  int reset_rise_edge = -1000;
  bit in_reset = 1;

  // knobs
  int l2_latency_min = 8;
  int l2_latency_max = 40;
  int l2_beat_spread = 8;
  int l2_req_stall_pct = 0;
  int l2_ret_idle_pct = 0;
  bit l2_in_order = 0;
  int blk_credit_delay_min = 1;
  int blk_credit_delay_max = 6;
  int hdr_credit_delay_min = 2;
  int hdr_credit_delay_max = 12;
  bit hdr_credit_hold = 0;
  bit blk_credit_hold = 0;
  int blk_pool_delay [4] = '{16, 16, 16, 16};
  int hdr_pool_delay = 16;
  bit reset_garbage = 1;
  int inv_idle_pct = 0;
  int shader_inv_delay_max = 4;
  int pct_flat = 10;
  int pct_4to1 = 40;
  int pct_2to1 = 30;
  int pct_precompressed = 0;

  // memory and rebuild records
  block_t blocks [bit [35:0]];
  read_t reads [int];
  int read_count = 0;
  int slot_read [4][16] = '{default: '{default: 0}};

  // crossbar
  beat_t return_queue [4][$];
  bit presenting [4] = '{default: 0};
  beat_t presented [4];
  int drain_until = 0;
  int accepted_reads [$];

  // latency bookkeeping
  int west_pending [int][$];
  int east_reads [4][$];
  int west_min = 1 << 30;
  int west_max = -1;
  int west_count = 0;
  int west_slices [4] = '{default: 0};
  int west_histogram [4][16] = '{default: '{default: 0}};
  int east_min = 1 << 30;
  int east_max = -1;
  int east_count = 0;
  int east_slices [4] = '{default: 0};
  int east_histogram [4][16] = '{default: '{default: 0}};
  int snoop_min = 1 << 30;
  int snoop_max = -1;
  int snoop_latency_count = 0;
  int isolated_hits [int];
  int slice_min [4][3] = '{default: '{default: 1 << 30}};
  int slice_max [4][3] = '{default: '{default: -1}};
  int slice_count [4][3] = '{default: '{default: 0}};

  // combiner
  assembly_t assembly [4];
  int blk_credit_due [4][$];
  int blk_balance [4] = '{default: 0};
  int blk_credit_edges [4][$];
  int blk_credits_by_commit [4] = '{default: 0};
  int blk_beats_total [4] = '{default: 0};
  int hdr_credit_due [$];
  int hdr_credit_write [$];
  int hdr_balance = 0;
  int header_writes = 0;
  int header_write_reads [int][$];
  bit [29:0] line_map [bit [38:0]];
  header_write_t header_log [$];
  bit [255:0] header_lines [bit [38:0]];

  // render backend
  snoop_request_t snoop_queue [$];
  invalidation_t inv_queue [$];
  bit [35:0] snoops [int];
  int snoop_epochs [int];
  int snoops_since_reset = 0;
  bit [3:0] hits [int];
  int flush_count = 0;

  // configuration mirror
  bit ctrl_enable = 0;
  int retire_time = 16;
  int writeout_age = 1024;
  surface_t surfaces [8];

  // expected and observed counts
  int expected_rebuilt [3] = '{default: 0};
  int expected_hits = 0;
  int total_hits = 0;
  int expected_errors = 0;
  int expected_skips_max = 0;
  int checked_beats = 0;
  int checked_blocks = 0;
  int checked_nibbles = 0;
  int checked_snoops = 0;
  int checked_headers = 0;
  int checked_memory = 0;
  int skipped_inconsistent = 0;
  int accepted_invalidations = 0;
  int counted_invalidations = 0;
  int port_checks = 0;

  // every piece of state gets a value here, because a random start fills whatever has none
  function automatic void initialize();
    drive.l2_req_ready = 0;
    drive.l2_ret_valid = 0;
    for (int k = 0; k < 4; k++) begin
      drive.l2_ret_data[k] = 0;
      drive.l2_ret_slot[k] = 0;
      drive.l2_ret_beat[k] = 0;
      drive.l2_ret_hdr[k] = 0;
      assembly[k].active = 0;
      for (int i = 0; i < 16; i++) begin
        slot_read[k][i] = -1;
      end
    end
    drive.wc_blk_credit = 0;
    drive.wc_hdr_credit = 0;
    drive.rb_snoop_valid = 0;
    drive.rb_snoop_addr = 0;
    drive.rb_inv_valid = 0;
    drive.rb_inv_flush = 0;
    drive.rb_inv_slot = 0;
    drive.rb_inv_addr = 0;
    core_reset_mirror();
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endfunction

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int uniform(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return uniform(0, 99) < percent;
  endfunction

  function automatic void set_seed(int value);
    seed = value;
    rng_state = 64'h9e3779b97f4a7c15 ^ (64'(value) * 64'h2545f4914f6cdd1d);
    repeat (8) begin
      void'(random32());
    end
  endfunction

  // block content

  function automatic logic [2047:0] random_block();
    logic [2047:0] block;

    for (int i = 0; i < 64; i++) begin
      block[32 * i +: 32] = random32();
    end
    return block;
  endfunction

  // build pixels from chosen residual widths so the class is known in advance
  function automatic logic [2047:0] shaped_block(int predictor, int budget);
    logic [2047:0] block;
    int widths [4];
    int r;
    int half;

    foreach (widths[c]) begin
      widths[c] = 0;
    end
    for (int b = 0; b < budget; b++) begin
      int c = uniform(0, 3);
      if (widths[c] < 8) begin
        widths[c]++;
      end
    end
    block = '0;
    for (int i = 0; i < 64; i++) begin
      for (int c = 0; c < 4; c++) begin
        if (is_anchor(predictor, i % 8, i / 8)) begin
          block[32 * i + 8 * c +: 8] = 8'(random32());
        end else begin
          r = 0;
          if (widths[c] > 0) begin
            half = 1 << (widths[c] - 1);
            r = uniform(-half, half - 1);
          end
          block[32 * i + 8 * c +: 8] = prediction(block, predictor, i % 8, i / 8, c) + 8'(r);
        end
      end
    end
    return block;
  endfunction

  function automatic logic [2047:0] new_content();
    int pick;
    int predictor;

    pick = uniform(0, 99);
    predictor = uniform(0, 2);
    if (pick < pct_flat) begin
      return shaped_block(predictor, uniform(0, 1));
    end
    pick -= pct_flat;
    if (pick < pct_4to1) begin
      return shaped_block(predictor, predictor == 1 ? uniform(0, 5) : uniform(2, 7));
    end
    pick -= pct_4to1;
    if (pick < pct_2to1) begin
      return shaped_block(predictor, predictor == 1 ? uniform(6, 13) : uniform(8, 15));
    end
    return random_block();
  endfunction

  function automatic void touch(bit [35:0] addr);
    block_t block;
    encoding_t encoding;

    if (blocks.exists(addr)) begin
      return;
    end
    block.shadow = new_content();
    block.rows = block.shadow;
    block.hdr = 0;
    block.pending_header = -1;
    block.inconsistent = 0;
    block.needs_rebuild = 0;
    block.last_snoop_edge = -1;
    block.first_inv_edge = -1;
    if (chance(pct_precompressed)) begin
      encoding = encode(block.shadow);
      if (encoding.code != 0) begin
        block.rows[1023:0] = encoding.stream;
        if (encoding.rows == 2) begin
          block.rows[1023:512] = block.shadow[1023:512];
        end
        block.hdr = 4'(encoding.code);
      end
    end
    blocks[addr] = block;
  endfunction

  // surfaces

  function automatic bit in_surface(int slot, bit [35:0] addr);
    bit [29:0] line;

    line = addr[35:6];
    return slot < 8 && surfaces[slot[2:0]].enable && line >= surfaces[slot].block_base &&
           line - surfaces[slot].block_base < surfaces[slot].line_count;
  endfunction

  function automatic bit [35:0] surface_block(int slot, int line, int nibble);
    bit [29:0] block_line;

    block_line = surfaces[slot].block_base + 30'(line);
    return {block_line, 6'(nibble)};
  endfunction

  // header line addresses stay mapped after a descriptor changes, because lines computed before still drain
  function automatic void map_surface(int slot);
    bit [38:0] header;

    for (int i = 0; i < int'(surfaces[slot].line_count); i++) begin
      header = surfaces[slot].header_base + 39'(i);
      if (line_map.exists(header) && line_map[header] != surfaces[slot].block_base + 30'(i)) begin
        $fatal(1, "bench: header line %h mapped twice", header);
      end
      line_map[header] = surfaces[slot].block_base + 30'(i);
    end
  endfunction

  function automatic void core_reset_mirror();
    ctrl_enable = 0;
    retire_time = 16;
    writeout_age = 1024;
    foreach (surfaces[s]) begin
      surfaces[s].enable = 0;
      surfaces[s].block_base = 0;
      surfaces[s].line_count = 0;
      surfaces[s].header_base = 0;
    end
    expected_rebuilt = '{0, 0, 0};
    expected_hits = 0;
    expected_errors = 0;
    expected_skips_max = 0;
    counted_invalidations = 0;
  endfunction

  function automatic void register_written(bit [11:0] byte_addr, bit [31:0] data);
    int addr;
    int slot;
    bit was_enabled;

    addr = int'({byte_addr[11:2], 2'b00});
    if (addr == 'h000) begin
      ctrl_enable = data[0];
    end else if (addr == 'h008) begin
      retire_time = int'(data[7:0]);
    end else if (addr == 'h00c) begin
      writeout_age = int'(data[15:0]);
    end else if (addr >= 'h100) begin
      slot = (addr - 'h100) / 'h20;
      case (addr % 'h20)
        'h00: begin
          was_enabled = surfaces[slot].enable;
          surfaces[slot].enable = data[0];
          if (!was_enabled && data[0]) begin
            map_surface(slot);
          end
        end
        'h04: surfaces[slot].block_base = data[29:0];
        'h08: surfaces[slot].line_count = data[29:0];
        'h0c: surfaces[slot].header_base[31:0] = data;
        default: surfaces[slot].header_base[38:32] = data[6:0];
      endcase
    end
  endfunction

  // 0 no error, 1 error, 2 either
  function automatic int register_error(bit write, bit [11:0] byte_addr);
    int addr;
    int slot;
    int offset;

    addr = int'({byte_addr[11:2], 2'b00});
    if (addr < 'h100) begin
      if (addr == 'h000 || addr == 'h008 || addr == 'h00c) begin
        return 0;
      end
      if (addr <= 'h028) begin
        return int'(write);
      end
      return 1;
    end
    if (addr >= 'h200) begin
      return 1;
    end
    slot = (addr - 'h100) / 'h20;
    offset = (addr - 'h100) % 'h20;
    if (offset == 0) begin
      return 0;
    end
    if (offset > 'h10) begin
      return 1;
    end
    return int'(write && surfaces[slot].enable);
  endfunction

  // value a read must return, or -1 where the walker alone knows it
  function automatic longint register_value(bit [11:0] byte_addr);
    int addr;
    int slot;
    int offset;

    addr = int'({byte_addr[11:2], 2'b00});
    case (addr)
      'h000: return longint'(ctrl_enable);
      'h004: return -1;
      'h008: return longint'(retire_time);
      'h00c: return longint'(writeout_age);
      'h010: return longint'(expected_rebuilt[1]);
      'h014: return longint'(expected_rebuilt[2]);
      'h020: return longint'(expected_hits);
      'h024: return longint'(expected_errors);
      default: ;
    endcase
    if (addr < 'h100 || addr >= 'h200) begin
      return addr <= 'h028 ? -1 : 0;
    end
    slot = (addr - 'h100) / 'h20;
    offset = (addr - 'h100) % 'h20;
    case (offset)
      0: return -1;
      4: return longint'(surfaces[slot].block_base);
      8: return longint'(surfaces[slot].line_count);
      12: return longint'(surfaces[slot].header_base[31:0]);
      16: return longint'(surfaces[slot].header_base[38:32]);
      default: return 0;
    endcase
  endfunction

  // stimulus interface for the tests

  function automatic void shader_write(bit [2:0] slot, bit [35:0] addr);
    snoop_request_t request;

    request.addr = addr;
    request.shader = 1;
    request.slot = slot;
    snoop_queue.push_back(request);
  endfunction

  function automatic void render_write(bit [35:0] addr);
    snoop_request_t request;

    request.addr = addr;
    request.shader = 0;
    request.slot = 0;
    snoop_queue.push_back(request);
  endfunction

  function automatic void invalidate(bit [2:0] slot, bit [35:0] addr);
    invalidation_t entry;

    entry.flush = 0;
    entry.slot = slot;
    entry.addr = addr;
    entry.not_before = 0;
    entry.shader_edge = -1;
    inv_queue.push_back(entry);
  endfunction

  function automatic void flush();
    invalidation_t entry;

    entry.flush = 1;
    entry.slot = 0;
    entry.addr = 0;
    entry.not_before = 0;
    entry.shader_edge = -1;
    inv_queue.push_back(entry);
  endfunction

  function automatic int latest_read(bit [35:0] addr);
    if (!blocks.exists(addr) || blocks[addr].read_ids.size() == 0) begin
      return -1;
    end
    return blocks[addr].read_ids[blocks[addr].read_ids.size() - 1];
  endfunction

  // a block committed a few edges ago whose header the walker still holds
  function automatic bit [35:0] pending_block(int slice = -1);
    for (int id = read_count - 1; id >= 0 && id >= read_count - 400; id--) begin
      if (reads[id].committed && reads[id].epoch == epoch && blocks[reads[id].addr].pending_header == id &&
          (slice < 0 || reads[id].slice == slice) &&
          reads[id].last_port_edge >= 0 && reads[id].last_port_edge < edge_count - 2 && reads[id].hit_edge < 0 && reads[id].overwrite_edge < 0) begin
        return reads[id].addr;
      end
    end
    return '1;
  endfunction

  function automatic bit quiet();
    return snoop_queue.size() == 0 && inv_queue.size() == 0 && !drive.rb_inv_valid;
  endfunction

  // reset

  function automatic void reset_falls();
    epoch++;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < return_queue[k].size(); i++) begin
        if (return_queue[k][i].due > drain_until) begin
          drain_until = return_queue[k][i].due;
        end
      end
      if (presenting[k] && presented[k].due > drain_until) begin
        drain_until = presented[k].due;
      end
      return_queue[k].delete();
      presenting[k] = 0;
      for (int s = 0; s < 16; s++) begin
        slot_read[k][s] = -1;
      end
      east_reads[k].delete();
      assembly[k].active = 0;
      blk_credit_due[k].delete();
      blk_balance[k] = 0;
      blk_credit_edges[k].delete();
      blk_credits_by_commit[k] = 0;
      blk_beats_total[k] = 0;
    end
    west_pending.delete();
    hdr_credit_due.delete();
    hdr_credit_write.delete();
    hdr_balance = 0;

    // written data whose header will never come is left inconsistent
    foreach (blocks[a]) begin
      if (blocks[a].pending_header >= 0) begin
        if (reads[blocks[a].pending_header].overwrite_edge < 0) begin
          blocks[a].inconsistent = 1;
        end
        blocks[a].pending_header = -1;
      end
      blocks[a].needs_rebuild = 0;
    end
    foreach (assembly[k]) begin
      assembly[k].active = 0;
    end
    core_reset_mirror();
  endfunction

  function automatic void reset_rises();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 16; i++) begin
        blk_credit_due[k].push_back(edge_count + blk_pool_delay[k] + i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      hdr_credit_due.push_back(edge_count + hdr_pool_delay + i);
      hdr_credit_write.push_back(-1);
    end
  endfunction

  // the walker counts as in reset from the edge after rst_n falls until its slices leave reset
  function automatic bit port_blocked();
    return edge_count > reset_fall_edge && (reset_rise_edge < reset_fall_edge || edge_count <= reset_rise_edge + 2);
  endfunction

  // outputs sampled at the edge where rst_n is first seen low were loaded before the reset, and the
  // crossbar and combiner drop them with their own reset
  function automatic bit reset_edge();
    return edge_count <= 2 || edge_count == reset_fall_edge;
  endfunction

  function automatic bit dut_counts_inputs();
    return !in_reset && edge_count >= reset_rise_edge + 3;
  endfunction

  // probe events

  // channel 0 west, 1 east, 2 snoop
  function automatic void note_latency(int slice, int channel, int latency);
    slice_count[slice][channel]++;
    if (latency < slice_min[slice][channel]) slice_min[slice][channel] = latency;
    if (latency > slice_max[slice][channel]) slice_max[slice][channel] = latency;
  endfunction

  function automatic int edge_of(real stamp);
    return int'((stamp - first_stamp) / period) + 1;
  endfunction

  function automatic bit near_reset(int at);
    return at >= reset_fall_edge && at <= reset_rise_edge + 4 || at >= reset_fall_edge && reset_rise_edge < reset_fall_edge;
  endfunction

  function automatic void take_probe_events(real now);
    dcc_probe_pkg::access_t access;
    int at;
    int key;
    int latency;

    while (dcc_probe_pkg::accesses.size() > 0 && dcc_probe_pkg::accesses[0].stamp <= now) begin
      access = dcc_probe_pkg::accesses.pop_front();
      at = edge_of(access.stamp);
      if (at <= 2) begin
        continue;
      end
      if (access.output_queue && !access.is_write) begin
        if (!near_reset(at)) begin
          east_reads[access.slice].push_back(at);
        end
      end else if (!access.output_queue && access.is_write) begin
        key = 128 * access.slice + access.address;
        if (west_pending.exists(key) && west_pending[key].size() > 0) begin
          latency = at - west_pending[key].pop_front() + 1;
          if (latency != WEST_LATENCY) begin
            fail($sformatf("slice %0d beat written to intake row %0d with latency %0d", access.slice, access.address, latency));
          end
          west_count++;
          west_slices[access.slice]++;
          note_latency(access.slice, 0, latency);
          west_histogram[access.slice][latency < 0 ? 0 : latency > 15 ? 15 : latency]++;
          if (latency < west_min) west_min = latency;
          if (latency > west_max) west_max = latency;
        end else if (!near_reset(at)) begin
          fail($sformatf("slice %0d intake write at row %0d at edge %0d with no beat taken for it", access.slice, access.address, at));
            end
      end
    end
  endfunction

  // L2 crossbar

  function automatic void schedule_returns(int id);
    int base;
    beat_t beat;

    base = edge_count + uniform(l2_latency_min, l2_latency_max);
    for (int b = 0; b < 8; b++) begin
      beat.read_id = id;
      beat.beat = b;
      beat.due = l2_in_order ? base + b : base + uniform(0, l2_beat_spread);
      return_queue[reads[id].slice].push_back(beat);
    end
  endfunction

  function automatic void accept_read(sample_t s);
    read_t r;
    encoding_t encoding;
    int id;

    touch(s.l2_req_addr);
    if (slot_read[s.l2_req_slice][s.l2_req_slot] >= 0) begin
      fail($sformatf("read of %h to slice %0d slot %0d while that slot still waits for beats",
                     s.l2_req_addr, s.l2_req_slice, s.l2_req_slot));
    end
    r.addr = s.l2_req_addr;
    r.slice = int'(s.l2_req_slice);
    r.slot = int'(s.l2_req_slot);
    r.epoch = epoch;
    r.accept_edge = edge_count;
    r.data = blocks[r.addr].rows;
    r.hdr = blocks[r.addr].hdr;
    encoding = encode(r.data);
    r.code = r.hdr == 0 ? encoding.code : 0;
    r.rows = r.hdr == 0 ? encoding.rows : 0;
    r.stream = encoding.stream;
    r.returned = 0;
    r.overwrite_edge = -1;
    r.commit_edge = -1;
    r.beats = 0;
    r.last_port_edge = -1;
    r.header_edge = -1;
    r.header_write = -1;
    r.credit_edge = -1;
    r.hit_edge = -1;
    r.late_snoop_edge = -1;
    if (snoops.exists(edge_count - 1) && snoops[edge_count - 1] == r.addr) begin
      r.late_snoop_edge = edge_count - 1;
    end
    // a snoop after the first invalidation since the last read may have met the dispatch before
    // this read was taken
    r.may_cancel = blocks[r.addr].last_snoop_edge > blocks[r.addr].first_inv_edge;
    blocks[r.addr].first_inv_edge = -1;
    r.committed = 0;
    id = read_count;
    read_count++;
    reads[id] = r;
    blocks[r.addr].read_ids.push_back(id);
    slot_read[r.slice][r.slot] = id;
    accepted_reads.push_back(edge_count);
    if (r.code == 0) begin
      expected_skips_max++;
    end
    schedule_returns(id);
  endfunction

  function automatic void step_crossbar(sample_t s);
    int choice;
    int due_count;
    int id;

    if (s.l2_req_valid && drive.l2_req_ready && !reset_edge()) begin
      if (port_blocked()) begin
        fail("read request taken while the walker is in reset");
      end else begin
        accept_read(s);
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (drive.l2_ret_valid[k] && s.l2_ret_ready[k] && !reset_edge()) begin
        if (port_blocked()) begin
          fail($sformatf("l2_ret%0d beat taken while the walker is in reset", k));
        end else if (presenting[k]) begin
          id = presented[k].read_id;
          reads[id].returned++;
          if (reads[id].returned == 8) begin
            slot_read[k][reads[id].slot] = -1;
          end
          west_pending[128 * k + 8 * reads[id].slot + presented[k].beat].push_back(edge_count);
          presenting[k] = 0;
        end
      end

      if (!presenting[k] && !in_reset && !chance(l2_ret_idle_pct)) begin
        due_count = 0;
        for (int i = 0; i < return_queue[k].size(); i++) begin
          if (return_queue[k][i].due <= edge_count) begin
            due_count++;
          end
        end
        if (due_count > 0) begin
          choice = l2_in_order ? 0 : uniform(0, due_count - 1);
          for (int i = 0; i < return_queue[k].size(); i++) begin
            if (return_queue[k][i].due <= edge_count) begin
              if (choice == 0) begin
                presented[k] = return_queue[k][i];
                return_queue[k].delete(i);
                presenting[k] = 1;
                break;
              end
              choice--;
            end
          end
        end
      end

      if (presenting[k]) begin
        id = presented[k].read_id;
        drive.l2_ret_valid[k] = 1;
        drive.l2_ret_data[k] = reads[id].data[256 * presented[k].beat +: 256];
        drive.l2_ret_slot[k] = 4'(reads[id].slot);
        drive.l2_ret_beat[k] = 3'(presented[k].beat);
        drive.l2_ret_hdr[k] = reads[id].hdr;
      end else if (in_reset && reset_garbage) begin
        drive.l2_ret_valid[k] = chance(50);
        drive.l2_ret_data[k] = {8{random32()}};
        drive.l2_ret_slot[k] = 4'(random32());
        drive.l2_ret_beat[k] = 3'(random32());
        drive.l2_ret_hdr[k] = 0;
      end else begin
        drive.l2_ret_valid[k] = 0;
      end
    end

    drive.l2_req_ready = !in_reset && edge_count + 1 >= drain_until && !chance(l2_req_stall_pct);
  endfunction

  // write combiner

  function automatic int match_read(int k, bit [35:0] addr);
    int id;

    if (!blocks.exists(addr)) begin
      return -1;
    end
    for (int i = blocks[addr].read_ids.size() - 1; i >= 0; i--) begin
      id = blocks[addr].read_ids[i];
      if (reads[id].slice == k && reads[id].epoch == epoch && !reads[id].committed && reads[id].returned == 8) begin
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void start_block(int k, sample_t s, int port_edge, int commit_edge);
    int id;
    int previous;

    assembly[k].active = 1;
    assembly[k].addr = s.wc_blk_addr[k];
    assembly[k].beats = 0;
    assembly[k].prev_port_edge = port_edge - 1;
    id = match_read(k, s.wc_blk_addr[k]);
    assembly[k].read_id = id;
    if (id < 0) begin
      fail($sformatf("wc_blk%0d writes block %h, which slice %0d has not read since the last reset", k, s.wc_blk_addr[k], k));
      return;
    end
    reads[id].committed = 1;
    reads[id].commit_edge = commit_edge;
    if (reads[id].rows == 0) begin
      fail($sformatf("wc_blk%0d writes block %h, whose data read at edge %0d must be skipped (header %0d)",
                     k, reads[id].addr, reads[id].accept_edge, reads[id].hdr));
    end
    if (reads[id].overwrite_edge >= 0 && commit_edge > reads[id].overwrite_edge + 1) begin
      fail($sformatf("block %h committed at edge %0d after a snoop at edge %0d that should have cancelled it",
                     reads[id].addr, commit_edge, reads[id].overwrite_edge));
    end
    if (reads[id].late_snoop_edge >= 0) begin
      fail($sformatf("block %h read at edge %0d committed, though a snoop at edge %0d must cancel it",
                     reads[id].addr, reads[id].accept_edge, reads[id].late_snoop_edge));
    end

    // a second rebuild may start only once the first header is written or owned by the render backend
    previous = blocks[reads[id].addr].pending_header;
    if (previous >= 0 && previous != id && reads[previous].hit_edge < 0 && reads[previous].overwrite_edge < 0) begin
      fail($sformatf("block %h committed again while the header of its rebuild from edge %0d is pending",
                     reads[id].addr, reads[previous].accept_edge));
    end
    if (reads[id].code == 1) begin
      expected_rebuilt[1]++;
    end else if (reads[id].code == 2) begin
      expected_rebuilt[2]++;
    end
  endfunction

  function automatic void take_beat(int k, sample_t s);
    int port_edge;
    int read_edge;
    int latency;
    int id;
    int beat;
    int available;
    logic [255:0] expected;

    port_edge = edge_count - 1;
    read_edge = -1;
    if (east_reads[k].size() > 0) begin
      read_edge = east_reads[k].pop_front();
      latency = edge_count - read_edge;
      if (latency != EAST_LATENCY) begin
        fail($sformatf("wc_blk%0d beat of block %h left the port with latency %0d", k, s.wc_blk_addr[k], latency));
      end
      east_count++;
      east_slices[k]++;
      note_latency(k, 1, latency);
      east_histogram[k][latency < 0 ? 0 : latency > 15 ? 15 : latency]++;
      if (latency < east_min) east_min = latency;
      if (latency > east_max) east_max = latency;
    end else begin
      fail($sformatf("wc_blk%0d beat with no output queue read seen for it", k));
    end

    if (blk_balance[k] <= 0) begin
      fail($sformatf("wc_blk%0d beat sent without a credit", k));
    end
    blk_balance[k]--;
    blk_credit_due[k].push_back(edge_count + uniform(blk_credit_delay_min, blk_credit_delay_max));

    beat = int'(s.wc_blk_beat[k]);
    if (assembly[k].active && port_edge != assembly[k].prev_port_edge + 1) begin
      fail($sformatf("wc_blk%0d block %h stopped after %0d beats", k, assembly[k].addr, assembly[k].beats));
      assembly[k].active = 0;
    end
    if (!assembly[k].active) begin
      if (beat != 0) begin
        fail($sformatf("wc_blk%0d block %h starts at beat %0d", k, s.wc_blk_addr[k], beat));
      end
      start_block(k, s, port_edge, read_edge >= 0 ? read_edge : port_edge - 5);
    end else begin
      if (s.wc_blk_addr[k] != assembly[k].addr) begin
        fail($sformatf("wc_blk%0d address changed from %h to %h inside a block", k, assembly[k].addr, s.wc_blk_addr[k]));
      end
    end
    if (beat != assembly[k].beats) begin
      fail($sformatf("wc_blk%0d block %h beat %0d where %0d was due", k, assembly[k].addr, beat, assembly[k].beats));
    end
    assembly[k].prev_port_edge = port_edge;
    assembly[k].beats++;
    blk_beats_total[k]++;
    checked_beats++;

    id = assembly[k].read_id;
    if (id < 0) begin
      if (s.wc_blk_last[k]) begin
        assembly[k].active = 0;
      end
      return;
    end
    reads[id].beats++;

    // credits sampled up to the commit edge, less the beats of earlier blocks, must cover the whole
    // block; the total already counts this beat
    if (beat == 0) begin
      while (blk_credit_edges[k].size() > 0 && blk_credit_edges[k][0] <= reads[id].commit_edge) begin
        void'(blk_credit_edges[k].pop_front());
        blk_credits_by_commit[k]++;
      end
      available = blk_credits_by_commit[k] - (blk_beats_total[k] - assembly[k].beats);
      if (available < reads[id].rows) begin
        fail($sformatf("wc_blk%0d block %h of %0d rows committed at edge %0d with %0d credits received",
                       k, reads[id].addr, reads[id].rows, reads[id].commit_edge, available));
      end
    end
    expected = reads[id].stream[256 * (beat % 4) +: 256];
    if (s.wc_blk_data[k] != expected) begin
      fail($sformatf("wc_blk%0d block %h beat %0d data differs from the reference encoding (code %0d, read at edge %0d)",
                     k, reads[id].addr, beat, reads[id].code, reads[id].accept_edge));
      $display("  seen     %h", s.wc_blk_data[k]);
      $display("  expected %h", expected);
    end
    if (s.wc_blk_last[k] != (assembly[k].beats == reads[id].rows)) begin
      fail($sformatf("wc_blk%0d block %h beat %0d has last=%0d, block has %0d rows",
                     k, reads[id].addr, beat, s.wc_blk_last[k], reads[id].rows));
    end

    // the combiner orders a beat before a render write sampled up to nine edges earlier
    if (reads[id].overwrite_edge >= 0 && port_edge > reads[id].overwrite_edge + ORDER_WINDOW) begin
      fail($sformatf("wc_blk%0d beat %0d of block %h left the port at edge %0d, after the window of the snoop at edge %0d",
                     k, beat, reads[id].addr, port_edge, reads[id].overwrite_edge));
    end
    if (reads[id].late_snoop_edge >= 0 && port_edge > reads[id].late_snoop_edge + ORDER_WINDOW) begin
      fail($sformatf("wc_blk%0d beat %0d of block %h left the port at edge %0d, after the window of the snoop at edge %0d",
                     k, beat, reads[id].addr, port_edge, reads[id].late_snoop_edge));
    end
    assembly[k].stream[256 * (beat % 4) +: 256] = s.wc_blk_data[k];

    // a partial block is dropped by the combiner at a reset, so memory changes at the last beat
    if (s.wc_blk_last[k]) begin
      assembly[k].active = 0;
      reads[id].last_port_edge = port_edge;
      if (reads[id].beats == reads[id].rows) begin
        checked_blocks++;
      end
      if (reads[id].overwrite_edge < 0) begin
        for (int b = 0; b < assembly[k].beats && b < 4; b++) begin
          blocks[reads[id].addr].rows[256 * b +: 256] = assembly[k].stream[256 * b +: 256];
        end
        if (reads[id].rows > 0) begin
          blocks[reads[id].addr].pending_header = id;
        end
      end
    end
  endfunction

  // header lines as the combiner leaves them, by header line address
  function automatic void log_header(int port_edge, sample_t s);
    header_write_t entry;
    bit [255:0] nibbles;

    entry.port_edge = port_edge;
    entry.addr = s.wc_hdr_addr;
    entry.mask = s.wc_hdr_mask;
    entry.data = s.wc_hdr_data;
    header_log.push_back(entry);

    nibbles = '0;
    for (int n = 0; n < 64; n++) begin
      nibbles[4 * n +: 4] = {4{s.wc_hdr_mask[n]}};
    end
    if (!header_lines.exists(s.wc_hdr_addr)) begin
      header_lines[s.wc_hdr_addr] = '0;
    end
    header_lines[s.wc_hdr_addr] = (header_lines[s.wc_hdr_addr] & ~nibbles) | (s.wc_hdr_data & nibbles);
  endfunction

  function automatic bit [3:0] header_code(bit [38:0] line, int nibble);
    if (!header_lines.exists(line)) begin
      return 0;
    end
    return header_lines[line][4 * nibble +: 4];
  endfunction

  function automatic void take_header(sample_t s);
    bit [29:0] block_line;
    bit [35:0] addr;
    bit [3:0] nibble;
    int id;
    int port_edge;
    int write;

    port_edge = edge_count - 1;
    if (hdr_balance <= 0) begin
      fail("wc_hdr write sent without a credit");
    end
    hdr_balance--;
    write = header_writes;
    header_writes++;
    hdr_credit_due.push_back(edge_count + uniform(hdr_credit_delay_min, hdr_credit_delay_max));
    hdr_credit_write.push_back(write);
    checked_headers++;
    log_header(port_edge, s);

    if (!line_map.exists(s.wc_hdr_addr)) begin
      fail($sformatf("wc_hdr to header line %h, which no surface ever mapped", s.wc_hdr_addr));
      return;
    end
    block_line = line_map[s.wc_hdr_addr];
    if (s.wc_hdr_mask == 0) begin
      fail($sformatf("wc_hdr to header line %h with an empty mask", s.wc_hdr_addr));
    end

    for (int n = 0; n < 64; n++) begin
      nibble = s.wc_hdr_data[4 * n +: 4];
      if (!s.wc_hdr_mask[n]) begin
        if (nibble != 0) begin
          fail($sformatf("wc_hdr line %h nibble %0d is %0d outside the mask", s.wc_hdr_addr, n, nibble));
        end
        continue;
      end
      checked_nibbles++;
      addr = {block_line, 6'(n)};
      touch(addr);
      id = blocks[addr].pending_header;
      if (id < 0) begin
        fail($sformatf("wc_hdr writes code %0d for block %h, which has no committed rebuild with its header pending",
                       nibble, addr));
        continue;
      end
      if (nibble != 4'(reads[id].code)) begin
        fail($sformatf("wc_hdr writes code %0d for block %h, committed with code %0d", nibble, addr, reads[id].code));
      end
      if (port_edge <= reads[id].last_port_edge) begin
        fail($sformatf("wc_hdr for block %h at edge %0d, not after its last beat at edge %0d",
                       addr, port_edge, reads[id].last_port_edge));
      end
      if (reads[id].overwrite_edge >= 0 && port_edge > reads[id].overwrite_edge) begin
        fail($sformatf("wc_hdr for block %h loaded at edge %0d, after the snoop of it at edge %0d",
                       addr, port_edge, reads[id].overwrite_edge));
      end
      reads[id].header_edge = port_edge;
      reads[id].header_write = write;
      header_write_reads[write].push_back(id);
      blocks[addr].pending_header = -1;
      if (reads[id].overwrite_edge < 0) begin
        blocks[addr].hdr = nibble;
      end
    end
  endfunction

  function automatic int take_due(int due [$], int next_edge);
    int index;

    index = -1;
    foreach (due[i]) begin
      if (due[i] <= next_edge && (index < 0 || due[i] < due[index])) begin
        index = i;
      end
    end
    return index;
  endfunction

  function automatic void step_combiner(sample_t s);
    int index;
    int write;

    // a credit sampled at this edge covers beats from the next edge on
    for (int k = 0; k < 4; k++) begin
      if (s.wc_blk_valid[k] && !reset_edge()) begin
        if (port_blocked()) begin
          fail($sformatf("wc_blk%0d valid while the walker is in reset", k));
        end else begin
          take_beat(k, s);
        end
      end
      if (drive.wc_blk_credit[k] && dut_counts_inputs()) begin
        blk_balance[k]++;
        blk_credit_edges[k].push_back(edge_count);
      end
    end

    if (s.wc_hdr_valid && !reset_edge()) begin
      if (port_blocked()) begin
        fail("wc_hdr valid while the walker is in reset");
      end else begin
        take_header(s);
      end
    end
    if (drive.wc_hdr_credit && dut_counts_inputs()) begin
      hdr_balance++;
    end

    // credit pulses for the next edge
    for (int k = 0; k < 4; k++) begin
      drive.wc_blk_credit[k] = 0;
      if (in_reset) begin
        drive.wc_blk_credit[k] = reset_garbage && chance(30);
      end else if (!blk_credit_hold) begin
        index = take_due(blk_credit_due[k], edge_count + 1);
        if (index >= 0) begin
          blk_credit_due[k].delete(index);
          drive.wc_blk_credit[k] = 1;
        end
      end
    end

    drive.wc_hdr_credit = 0;
    if (in_reset) begin
      drive.wc_hdr_credit = reset_garbage && chance(30);
    end else if (!hdr_credit_hold) begin
      index = take_due(hdr_credit_due, edge_count + 1);
      if (index >= 0) begin
        // a credit answers the oldest header write, whichever draw is due
        write = hdr_credit_write[0];
        hdr_credit_due.delete(index);
        hdr_credit_write.delete(0);
        drive.wc_hdr_credit = 1;
        if (write >= 0 && header_write_reads.exists(write)) begin
          for (int i = 0; i < header_write_reads[write].size(); i++) begin
            reads[header_write_reads[write][i]].credit_edge = edge_count + 1;
          end
        end
      end
    end
  endfunction

  // render backend

  function automatic void land_write(bit [35:0] addr, bit shader);
    touch(addr);
    blocks[addr].shadow = new_content();
    blocks[addr].rows = blocks[addr].shadow;
    blocks[addr].hdr = 0;
    blocks[addr].inconsistent = 0;
    blocks[addr].last_snoop_edge = edge_count;
    if (!shader) begin
      blocks[addr].needs_rebuild = 0;
    end
    for (int i = 0; i < blocks[addr].read_ids.size(); i++) begin
      int id = blocks[addr].read_ids[i];
      if (reads[id].overwrite_edge < 0 && reads[id].accept_edge <= edge_count) begin
        reads[id].overwrite_edge = edge_count;
      end
    end
  endfunction

  // at a flush every earlier rebuild has ended: data read, beats sent, header written and credited
  function automatic void check_flush(int at);
    foreach (reads[id]) begin
      // a read of a missing key adds it in some simulators, so keys outside the issued ids are skipped
      if (id < 0 || id >= read_count || reads[id].epoch != epoch) begin
        continue;
      end
      if (reads[id].returned < 8) begin
        fail($sformatf("flush accepted while the read of block %h from edge %0d waits for %0d beats",
                       reads[id].addr, reads[id].accept_edge, 8 - reads[id].returned));
      end else if (reads[id].committed && reads[id].last_port_edge < 0) begin
        fail($sformatf("flush accepted before the last beat of block %h, committed at edge %0d",
                       reads[id].addr, reads[id].commit_edge));
      end else if (reads[id].rows > 0 && reads[id].overwrite_edge < 0 && reads[id].late_snoop_edge < 0) begin
        if (!reads[id].committed && !reads[id].may_cancel) begin
          fail($sformatf("flush accepted before block %h, read at edge %0d, was committed",
                         reads[id].addr, reads[id].accept_edge));
        end else if (reads[id].committed && reads[id].header_edge < 0) begin
          fail($sformatf("flush accepted before the header of block %h, committed at edge %0d, was written",
                         reads[id].addr, reads[id].commit_edge));
        end else if (reads[id].committed && (reads[id].credit_edge < 0 || reads[id].credit_edge > at)) begin
          fail($sformatf("flush accepted before the credit of the header write of block %h at edge %0d",
                         reads[id].addr, reads[id].header_edge));
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (assembly[k].active) begin
        fail($sformatf("flush accepted inside a block on wc_blk%0d", k));
      end
    end
  endfunction

  function automatic void accept_invalidation(invalidation_t entry);
    accepted_invalidations++;
    if (entry.flush) begin
      flush_count++;
      check_flush(edge_count);
      return;
    end
    if (!ctrl_enable) begin
      return;
    end
    counted_invalidations++;
    if (!in_surface(int'(entry.slot), entry.addr)) begin
      expected_errors++;
      return;
    end
    touch(entry.addr);
    blocks[entry.addr].needs_rebuild = 1;
    if (blocks[entry.addr].first_inv_edge < 0) begin
      blocks[entry.addr].first_inv_edge = edge_count;
    end
  endfunction

  function automatic void step_render(sample_t s);
    snoop_request_t request;
    invalidation_t entry;

    if (drive.rb_snoop_valid) begin
      snoops[edge_count] = drive.rb_snoop_addr;
      snoop_epochs[edge_count] = epoch;
      snoops_since_reset++;
      request = snoop_queue.pop_front();
      land_write(request.addr, request.shader);
      if (request.shader) begin
        entry.flush = 0;
        entry.slot = request.slot;
        entry.addr = request.addr;
        entry.not_before = edge_count + uniform(1, shader_inv_delay_max);
        entry.shader_edge = edge_count;
        inv_queue.push_back(entry);
      end
    end

    if (!s.rb_snoop_hit && s.rb_snoop_hdr != 0 && !reset_edge()) begin
      fail($sformatf("rb_snoop_hdr is %0d without a hit", s.rb_snoop_hdr));
    end
    if (s.rb_snoop_hit && !reset_edge()) begin
      if (port_blocked()) begin
        fail("rb_snoop_hit while the walker is in reset");
      end
      hits[edge_count] = s.rb_snoop_hdr;
      expected_hits++;
      total_hits++;
      take_hit_latency();
    end

    if (drive.rb_inv_valid && s.rb_inv_ready && !reset_edge()) begin
      if (port_blocked()) begin
        fail("invalidation taken while the walker is in reset");
      end else begin
        accept_invalidation(inv_queue.pop_front());
      end
    end

    drive.rb_snoop_valid = snoop_queue.size() > 0;
    if (drive.rb_snoop_valid) begin
      drive.rb_snoop_addr = snoop_queue[0].addr;
    end

    if (!(drive.rb_inv_valid && !s.rb_inv_ready)) begin
      drive.rb_inv_valid = 0;
      if (inv_queue.size() > 0 && inv_queue[0].not_before <= edge_count + 1 && !chance(inv_idle_pct)) begin
        drive.rb_inv_valid = 1;
        drive.rb_inv_flush = inv_queue[0].flush;
        drive.rb_inv_slot = inv_queue[0].slot;
        drive.rb_inv_addr = inv_queue[0].addr;
      end
    end
  endfunction

  // snoops are checked late, once every commit that could precede them has been seen

  function automatic void take_hit_latency();
    int found;
    int at;

    found = 0;
    at = 0;
    for (int e = edge_count - 8; e < edge_count; e++) begin
      if (snoops.exists(e)) begin
        found++;
        at = e;
      end
    end
    if (found == 1) begin
      isolated_hits[at] = edge_count - at;
      snoop_latency_count++;
      if (edge_count - at < snoop_min) snoop_min = edge_count - at;
      if (edge_count - at > snoop_max) snoop_max = edge_count - at;
    end
  endfunction

  // 0 never, 1 either, 2 always
  function automatic int hit_expectation(int at, bit [35:0] addr, int snoop_epoch, output int id);
    id = -1;
    if (!blocks.exists(addr)) begin
      return 0;
    end
    for (int i = blocks[addr].read_ids.size() - 1; i >= 0; i--) begin
      int candidate = blocks[addr].read_ids[i];
      if (reads[candidate].committed && reads[candidate].commit_edge <= at + 1 && reads[candidate].rows > 0) begin
        id = candidate;
        break;
      end
    end
    if (id < 0 || reads[id].epoch != snoop_epoch) begin
      return 0;
    end
    if (reads[id].hit_edge >= 0 && reads[id].hit_edge < at) begin
      return 0;
    end
    if (reads[id].header_edge >= 0 && reads[id].credit_edge >= 0) begin
      if (reads[id].credit_edge <= at - 2) begin
        return 0;
      end
      if (reads[id].credit_edge <= at) begin
        return 1;
      end
    end
    return 2;
  endfunction

  function automatic void check_snoop(int at);
    bit [35:0] addr;
    int expectation;
    int id;
    bit seen;

    if (!snoops.exists(at)) begin
      return;
    end
    addr = snoops[at];
    seen = hits.exists(at + SNOOP_LATENCY);
    checked_snoops++;
    if (at + SNOOP_LATENCY > reset_fall_edge && (reset_rise_edge < reset_fall_edge || at <= reset_rise_edge + 2)) begin
      expectation = 0;
      id = -1;
    end else begin
      expectation = hit_expectation(at, addr, snoop_epochs[at], id);
    end
    if (expectation == 2 && !seen) begin
      fail($sformatf("snoop of block %h at edge %0d missed: committed at edge %0d with its header pending",
                     addr, at, reads[id].commit_edge));
    end
    if (expectation == 0 && seen) begin
      fail($sformatf("snoop of block %h at edge %0d hit, but no rebuild of it is committed with a pending header", addr, at));
    end
    if (seen && id >= 0) begin
      if (hits[at + SNOOP_LATENCY] != 4'(reads[id].code)) begin
        fail($sformatf("snoop of block %h at edge %0d hit with code %0d, committed with %0d",
                       addr, at, hits[at + SNOOP_LATENCY], reads[id].code));
      end
      if (reads[id].hit_edge < 0) begin
        reads[id].hit_edge = at;
      end
      if (isolated_hits.exists(at)) begin
        note_latency(reads[id].slice, 2, isolated_hits[at]);
      end
      if (blocks[addr].pending_header == id) begin
        blocks[addr].pending_header = -1;
      end
    end
    snoops.delete(at);
    snoop_epochs.delete(at);
    isolated_hits.delete(at);
    hits.delete(at + SNOOP_LATENCY);
  endfunction

  function automatic void check_stray_hits();
    foreach (hits[at]) begin
      if (at <= edge_count - SNOOP_CHECK_DELAY + SNOOP_LATENCY && !snoops.exists(at - SNOOP_LATENCY)) begin
        fail($sformatf("rb_snoop_hit at edge %0d with no snoop %0d edges before", at, SNOOP_LATENCY));
        hits.delete(at);
      end
    end
  endfunction

  // one clock edge

  function automatic void step(sample_t s, real now);
    edge_count++;
    if (edge_count == 1) begin
      first_stamp = now;
    end else if (edge_count == 2) begin
      period = now - first_stamp;
    end

    if (edge_count > 1) begin
      take_probe_events(now);
    end

    if (!s.rst_n && !in_reset) begin
      in_reset = 1;
      reset_fall_edge = edge_count;
      reset_falls();
    end else if (s.rst_n && in_reset) begin
      in_reset = 0;
      reset_rise_edge = edge_count;
      if (reset_fall_edge > 2) begin
        $display("core reset: rst_n sampled low from edge %0d to %0d", reset_fall_edge, reset_rise_edge - 1);
      end
      snoops_since_reset = 0;
      reset_rises();
    end

    if (port_blocked()) begin
      port_checks++;
      if (s.l2_req_valid || s.l2_ret_ready != 0 || s.wc_blk_valid != 0 || s.wc_hdr_valid || s.rb_snoop_hit ||
          s.rb_snoop_hdr != 0 || s.rb_inv_ready) begin
        fail("a core port is active while the walker is in reset");
      end
    end

    if (hits.size() > 0) begin
      check_stray_hits();
    end
    step_crossbar(s);
    step_combiner(s);
    step_render(s);
    check_snoop(edge_count - SNOOP_CHECK_DELAY);
  endfunction

  // end of run

  function automatic string histogram(int counts [16]);
    string text;

    text = "";
    for (int i = 0; i < 16; i++) begin
      if (counts[i] > 0) begin
        text = {text, $sformatf(" %0d:%0d", i, counts[i])};
      end
    end
    return text;
  endfunction

  function automatic void check_memory();
    decoding_t decoded;
    bit [35:0] addr;
    encoding_t encoding;

    foreach (blocks[a]) begin
      addr = a;
      if (blocks[a].inconsistent) begin
        skipped_inconsistent++;
        continue;
      end
      checked_memory++;
      if (blocks[a].hdr == 0) begin
        if (blocks[a].rows != blocks[a].shadow) begin
          fail($sformatf("block %h holds raw data that differs from the last write", addr));
        end
      end else if (blocks[a].hdr == 1 || blocks[a].hdr == 2) begin
        decoded = decode(blocks[a].rows[1023:0], int'(blocks[a].hdr));
        if (!decoded.ok || decoded.block != blocks[a].shadow) begin
          fail($sformatf("block %h with header %0d does not decode to the last write", addr, blocks[a].hdr));
        end
      end else begin
        fail($sformatf("block %h has header %0d", addr, blocks[a].hdr));
      end
      if (blocks[a].needs_rebuild && blocks[a].hdr == 0) begin
        encoding = encode(blocks[a].shadow);
        if (encoding.code != 0) begin
          fail($sformatf("block %h was invalidated and fits code %0d, but is still uncompressed", addr, encoding.code));
        end
      end
    end

    foreach (reads[id]) begin
      if (reads[id].committed && reads[id].epoch == epoch && reads[id].rows > 0 &&
          reads[id].header_edge < 0 && reads[id].hit_edge < 0 && reads[id].overwrite_edge < 0) begin
        fail($sformatf("header of block %h, committed at edge %0d, was never written", reads[id].addr, reads[id].commit_edge));
      end
    end
  endfunction

endpackage
