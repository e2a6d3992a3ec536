module dcc_tb;

  import dcc_pkg::*;
  import dcc_bench_pkg::*;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] RETIRE_TIME = 12'h008;
  localparam bit [11:0] WRITEOUT_AGE = 12'h00c;
  localparam bit [11:0] REBUILT_2TO1 = 12'h010;
  localparam bit [11:0] SKIPPED = 12'h018;
  localparam bit [11:0] CANCELLED = 12'h01c;
  localparam bit [11:0] HEADER_HITS = 12'h020;
  localparam bit [11:0] DUPLICATES = 12'h028;

  reg clk = 1'b0;
  reg apb_pclk = 1'b0;
  // Both resets start high and fall at time 0, so that the asynchronous
  // reset pins see an edge from any start state.
  reg rst_n = 1'b1;
  reg apb_presetn = 1'b1;

  reg l2_req_ready;
  reg [3:0] l2_ret_valid;
  reg [255:0] l2_ret_data [4];
  reg [3:0] l2_ret_slot [4];
  reg [2:0] l2_ret_beat [4];
  reg [3:0] l2_ret_hdr [4];
  reg [3:0] wc_blk_credit;
  reg wc_hdr_credit;
  reg rb_snoop_valid;
  reg [35:0] rb_snoop_addr;
  reg rb_inv_valid;
  reg rb_inv_flush;
  reg [2:0] rb_inv_slot;
  reg [35:0] rb_inv_addr;
  reg apb_psel;
  reg apb_penable;
  reg apb_pwrite;
  reg [11:0] apb_paddr;
  reg [31:0] apb_pwdata;

  wire l2_req_valid;
  wire [1:0] l2_req_slice;
  wire [3:0] l2_req_slot;
  wire [35:0] l2_req_addr;
  wire [3:0] l2_ret_ready;
  wire [3:0] wc_blk_valid;
  wire [255:0] wc_blk_data [4];
  wire [35:0] wc_blk_addr [4];
  wire [1:0] wc_blk_beat [4];
  wire [3:0] wc_blk_last;
  wire wc_hdr_valid;
  wire [255:0] wc_hdr_data;
  wire [38:0] wc_hdr_addr;
  wire [63:0] wc_hdr_mask;
  wire rb_snoop_hit;
  wire [3:0] rb_snoop_hdr;
  wire rb_inv_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  dcc_walker dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(36'd0),
    .scan_out(),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_slice(l2_req_slice),
    .l2_req_slot(l2_req_slot),
    .l2_req_addr(l2_req_addr),
    .l2_ret0_valid(l2_ret_valid[0]),
    .l2_ret0_ready(l2_ret_ready[0]),
    .l2_ret0_data(l2_ret_data[0]),
    .l2_ret0_slot(l2_ret_slot[0]),
    .l2_ret0_beat(l2_ret_beat[0]),
    .l2_ret0_hdr(l2_ret_hdr[0]),
    .l2_ret1_valid(l2_ret_valid[1]),
    .l2_ret1_ready(l2_ret_ready[1]),
    .l2_ret1_data(l2_ret_data[1]),
    .l2_ret1_slot(l2_ret_slot[1]),
    .l2_ret1_beat(l2_ret_beat[1]),
    .l2_ret1_hdr(l2_ret_hdr[1]),
    .l2_ret2_valid(l2_ret_valid[2]),
    .l2_ret2_ready(l2_ret_ready[2]),
    .l2_ret2_data(l2_ret_data[2]),
    .l2_ret2_slot(l2_ret_slot[2]),
    .l2_ret2_beat(l2_ret_beat[2]),
    .l2_ret2_hdr(l2_ret_hdr[2]),
    .l2_ret3_valid(l2_ret_valid[3]),
    .l2_ret3_ready(l2_ret_ready[3]),
    .l2_ret3_data(l2_ret_data[3]),
    .l2_ret3_slot(l2_ret_slot[3]),
    .l2_ret3_beat(l2_ret_beat[3]),
    .l2_ret3_hdr(l2_ret_hdr[3]),
    .wc_blk0_valid(wc_blk_valid[0]),
    .wc_blk0_data(wc_blk_data[0]),
    .wc_blk0_addr(wc_blk_addr[0]),
    .wc_blk0_beat(wc_blk_beat[0]),
    .wc_blk0_last(wc_blk_last[0]),
    .wc_blk0_credit(wc_blk_credit[0]),
    .wc_blk1_valid(wc_blk_valid[1]),
    .wc_blk1_data(wc_blk_data[1]),
    .wc_blk1_addr(wc_blk_addr[1]),
    .wc_blk1_beat(wc_blk_beat[1]),
    .wc_blk1_last(wc_blk_last[1]),
    .wc_blk1_credit(wc_blk_credit[1]),
    .wc_blk2_valid(wc_blk_valid[2]),
    .wc_blk2_data(wc_blk_data[2]),
    .wc_blk2_addr(wc_blk_addr[2]),
    .wc_blk2_beat(wc_blk_beat[2]),
    .wc_blk2_last(wc_blk_last[2]),
    .wc_blk2_credit(wc_blk_credit[2]),
    .wc_blk3_valid(wc_blk_valid[3]),
    .wc_blk3_data(wc_blk_data[3]),
    .wc_blk3_addr(wc_blk_addr[3]),
    .wc_blk3_beat(wc_blk_beat[3]),
    .wc_blk3_last(wc_blk_last[3]),
    .wc_blk3_credit(wc_blk_credit[3]),
    .wc_hdr_valid(wc_hdr_valid),
    .wc_hdr_data(wc_hdr_data),
    .wc_hdr_addr(wc_hdr_addr),
    .wc_hdr_mask(wc_hdr_mask),
    .wc_hdr_credit(wc_hdr_credit),
    .rb_snoop_valid(rb_snoop_valid),
    .rb_snoop_addr(rb_snoop_addr),
    .rb_snoop_hit(rb_snoop_hit),
    .rb_snoop_hdr(rb_snoop_hdr),
    .rb_inv_valid(rb_inv_valid),
    .rb_inv_ready(rb_inv_ready),
    .rb_inv_flush(rb_inv_flush),
    .rb_inv_slot(rb_inv_slot),
    .rb_inv_addr(rb_inv_addr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // clocks

  real period_ns = 0.709;
  int high_ps;
  int low_ps;
  int max_edges = 40000;
  string test = "workload";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // apb_pclk starts out of phase with clk and stays asynchronous to it
  initial begin
    #2300ps;
    forever begin
      apb_pclk = 1'b1;
      #5ns;
      apb_pclk = 1'b0;
      #5ns;
    end
  end

  // one edge of the core clock

  initial begin
    l2_req_ready = 1'b0;
    l2_ret_valid = '0;
    wc_blk_credit = '0;
    wc_hdr_credit = 1'b0;
    rb_snoop_valid = 1'b0;
    rb_snoop_addr = '0;
    rb_inv_valid = 1'b0;
    rb_inv_flush = 1'b0;
    rb_inv_slot = '0;
    rb_inv_addr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_request = 1'b0;
    apb_done = 1'b0;
    core_reset_fell_at = 0.0;
    core_reset_rose_at = 0.0;
    snooper_stop = 1'b0;
    apb_abandoned = 1'b0;
    apb_phase = 0;
    for (int k = 0; k < 4; k++) begin
      l2_ret_data[k] = '0;
      l2_ret_slot[k] = '0;
      l2_ret_beat[k] = '0;
      l2_ret_hdr[k] = '0;
    end
  end

  always @(posedge clk) begin
    sample_t s;

    if (edge_count >= 2 && $isunknown({l2_req_valid, l2_ret_ready, wc_blk_valid, wc_hdr_valid, rb_snoop_hit, rb_inv_ready})) begin
      fail("a control output of the walker is unknown after reset");
    end
    if (edge_count >= 2 && $isunknown({apb_pready, apb_pslverr}) && apb_presetn) begin
      fail("an APB control output of the walker is unknown after reset");
    end

    s.rst_n = rst_n;
    s.l2_req_valid = l2_req_valid;
    s.l2_req_slice = l2_req_slice;
    s.l2_req_slot = l2_req_slot;
    s.l2_req_addr = l2_req_addr;
    s.l2_ret_ready = l2_ret_ready;
    s.wc_blk_valid = wc_blk_valid;
    for (int k = 0; k < 4; k++) begin
      s.wc_blk_data[k] = wc_blk_data[k];
      s.wc_blk_addr[k] = wc_blk_addr[k];
      s.wc_blk_beat[k] = wc_blk_beat[k];
    end
    s.wc_blk_last = wc_blk_last;
    s.wc_hdr_valid = wc_hdr_valid;
    s.wc_hdr_data = wc_hdr_data;
    s.wc_hdr_addr = wc_hdr_addr;
    s.wc_hdr_mask = wc_hdr_mask;
    s.rb_snoop_hit = rb_snoop_hit;
    s.rb_snoop_hdr = rb_snoop_hdr;
    s.rb_inv_ready = rb_inv_ready;

    step(s, $realtime);

    if (edge_count == 2 && !(period > 0.0)) begin
      $display("ERROR: the clock period rounds to zero; compile with a time precision of 1ps");
      finish_bench();
    end
    if (edge_count > max_edges || errors > error_limit) begin
      fail(errors > error_limit ? "too many errors, run stopped" : "watchdog: run did not finish in time");
      finish_bench();
    end

    l2_req_ready <= drive.l2_req_ready;
    l2_ret_valid <= drive.l2_ret_valid;
    for (int k = 0; k < 4; k++) begin
      l2_ret_data[k] <= drive.l2_ret_data[k];
      l2_ret_slot[k] <= drive.l2_ret_slot[k];
      l2_ret_beat[k] <= drive.l2_ret_beat[k];
      l2_ret_hdr[k] <= drive.l2_ret_hdr[k];
    end
    wc_blk_credit <= drive.wc_blk_credit;
    wc_hdr_credit <= drive.wc_hdr_credit;
    rb_snoop_valid <= drive.rb_snoop_valid;
    rb_snoop_addr <= drive.rb_snoop_addr;
    rb_inv_valid <= drive.rb_inv_valid;
    rb_inv_flush <= drive.rb_inv_flush;
    rb_inv_slot <= drive.rb_inv_slot;
    rb_inv_addr <= drive.rb_inv_addr;
  end

  // test sequences run at the falling edge, between model steps

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_queues(int limit);
    int start;

    start = edge_count;
    while (!quiet() && edge_count - start < limit) begin
      @(negedge clk);
    end
    if (!quiet()) begin
      fail("stimulus queues did not drain");
    end
  endtask

  // APB master

  bit apb_abandoned;
  realtime apb_started;
  realtime core_reset_fell_at;
  realtime core_reset_rose_at;

  always @(negedge rst_n) begin
    core_reset_fell_at <= $realtime;
  end

  always @(posedge rst_n) begin
    core_reset_rose_at <= $realtime;
  end

  // 0 performed, 1 pslverr, 2 either, for an access around a core reset
  function automatic int reset_outcome(realtime started);
    if (core_reset_fell_at > started) begin
      return 2;
    end
    if (!rst_n) begin
      return started - core_reset_fell_at >= 35ns ? 1 : 2;
    end
    if (core_reset_rose_at > core_reset_fell_at && core_reset_rose_at > started - 45ns) begin
      return 2;
    end
    return 0;
  endfunction

  // apb_pclk edges can fall on the same picosecond as clk edges, so requests, results and resets
  // change by nonblocking assignment and a process woken at a shared edge always sees the old values
  bit apb_request;
  bit apb_request_write;
  bit [11:0] apb_request_addr;
  bit [31:0] apb_request_data;
  bit apb_done;
  bit [31:0] apb_result_data;
  bit apb_result_error;
  int apb_phase;
  int apb_waited;

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      if (apb_phase != 0) begin
        apb_abandoned <= 1'b1;
        apb_done <= 1'b1;
      end
      apb_phase <= 0;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      case (apb_phase)
        0: begin
          if (apb_request && !apb_done) begin
            apb_started <= $realtime;
            apb_abandoned <= 1'b0;
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= apb_request_write;
            apb_paddr <= apb_request_addr;
            apb_pwdata <= apb_request_data;
            apb_waited <= 0;
            apb_phase <= 1;
          end
        end
        1: begin
          apb_penable <= 1'b1;
          apb_phase <= 2;
        end
        default: begin
          apb_waited <= apb_waited + 1;
          if (apb_pready || apb_waited > 200) begin
            if (!apb_pready) begin
              fail($sformatf("APB access to %h never completed", apb_paddr));
            end
            apb_result_data <= apb_prdata;
            apb_result_error <= apb_pslverr;
            apb_done <= 1'b1;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_phase <= 0;
          end
        end
      endcase
    end
  end

  // test sequences drive with nonblocking assignments on purpose
  /* verilator lint_off INITIALDLY */

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit error);
    @(negedge clk);
    apb_request_write <= write;
    apb_request_addr <= addr;
    apb_request_data <= wdata;
    apb_request <= 1'b1;
    @(negedge clk);
    while (!apb_done) begin
      @(negedge clk);
    end
    rdata = apb_abandoned ? 32'd0 : apb_result_data;
    error = apb_abandoned ? 1'b0 : apb_result_error;
    apb_request <= 1'b0;
    apb_done <= 1'b0;
    @(negedge clk);
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    int expected;

    expected = register_error(1, addr);
    apb_access(1, addr, data, read_data, error);
    if (apb_abandoned) begin
      return;
    end
    case (reset_outcome(apb_started))
      1: begin
        if (!error) begin
          fail($sformatf("APB write to %h completed without pslverr while the core is in reset", addr));
        end
        return;
      end
      2: begin
        if (!error && rst_n && core_reset_rose_at > apb_started - 45ns) begin
          register_written(addr, data);
        end
        return;
      end
      default: ;
    endcase
    if (expected != 2 && error != expected[0]) begin
      fail($sformatf("APB write of %h to %h gave pslverr %0d, expected %0d", data, addr, error, expected));
    end
    if (!error) begin
      register_written(addr, data);
    end
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data);
    bit error;
    int expected;
    longint value;

    expected = register_error(0, addr);
    value = register_value(addr);
    apb_access(0, addr, 0, data, error);
    if (apb_abandoned) begin
      return;
    end
    case (reset_outcome(apb_started))
      1: begin
        if (!error) begin
          fail($sformatf("APB read of %h completed without pslverr while the core is in reset", addr));
        end
        return;
      end
      2: return;
      default: ;
    endcase
    if (expected != 2 && error != expected[0]) begin
      fail($sformatf("APB read of %h gave pslverr %0d, expected %0d", addr, error, expected));
    end
    if (error && data != 0) begin
      fail($sformatf("APB read of %h with pslverr returned %h, not 0", addr, data));
    end
    if (!error && value >= 0 && data != value[31:0]) begin
      fail($sformatf("APB read of %h returned %h, expected %h", addr, data, value[31:0]));
    end
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] value);
    bit [31:0] data;

    apb_read(addr, data);
    if (!apb_abandoned && data != value) begin
      fail($sformatf("APB read of %h returned %h, expected %h", addr, data, value));
    end
  endtask

  // walker set-up

  function automatic bit [29:0] surface_base(int slot);
    return 30'h0010_0000 * 30'(slot + 1);
  endfunction

  function automatic bit [38:0] surface_header(int slot);
    return 39'h00_4000_0000 + 39'h10_0000 * 39'(slot);
  endfunction

  task automatic setup_surface(int slot, bit [29:0] base, bit [29:0] lines, bit [38:0] header, bit enable = 1);
    bit [11:0] descriptor;

    descriptor = 12'h100 + 12'h20 * 12'(slot);
    apb_write(descriptor + 12'h04, {2'b00, base});
    apb_write(descriptor + 12'h08, {2'b00, lines});
    apb_write(descriptor + 12'h0c, header[31:0]);
    apb_write(descriptor + 12'h10, {25'd0, header[38:32]});
    if (enable) begin
      apb_write(descriptor, 32'd1);
    end
  endtask

  task automatic start_walker(int surface_count, bit [29:0] lines);
    for (int slot = 0; slot < surface_count; slot++) begin
      setup_surface(slot, surface_base(slot), lines, surface_header(slot));
    end
    apb_write(CTRL, 32'd1);
    @(negedge clk);
  endtask

  // block picking

  function automatic bit [35:0] block_at(int slot, int line, int nibble);
    return surface_block(slot, line, nibble);
  endfunction

  // one draw per statement, because the order in which arguments are evaluated is not defined
  function automatic bit [35:0] random_block_at(int slot, int first_line, int line_count, int nibble_step);
    int line;
    int nibble;

    line = first_line + uniform(0, line_count - 1);
    nibble = nibble_step * uniform(0, 63 / nibble_step);
    return block_at(slot, line, nibble);
  endfunction

  function automatic bit compressible(bit [35:0] addr);
    dcc_ref_pkg::encoding_t encoding;

    touch(addr);
    encoding = dcc_ref_pkg::encode(blocks[addr].rows);
    return blocks[addr].hdr == 0 && encoding.code != 0;
  endfunction

  // stream of runs of blocks within header lines
  task automatic queue_runs(int slot_count, int first_line, int line_count, int total);
    int queued;
    int line;
    int nibble;
    int length;
    int slot;

    queued = 0;
    line = first_line;
    slot = 0;
    while (queued < total) begin
      nibble = uniform(0, 3) * 16;
      length = uniform(24, 64 - nibble);
      for (int n = nibble; n < nibble + length && queued < total; n++) begin
        invalidate(3'(slot), block_at(slot, line, n));
        queued++;
      end
      slot = (slot + 1) % slot_count;
      if (slot == 0) begin
        line++;
        if (line >= first_line + line_count) begin
          fail("bench: workload ran out of lines");
          break;
        end
      end
    end
  endtask

  // end of run

  task automatic wait_flush();
    int count;
    int start;

    count = flush_count;
    flush();
    start = edge_count;
    while (flush_count == count && edge_count - start < 20000) begin
      @(negedge clk);
    end
    if (flush_count == count) begin
      fail("flush was never accepted");
    end
    cycles(4);
  endtask

  task automatic check_counters(bit exact_skips);
    bit [31:0] data;
    bit [31:0] skipped;
    bit [31:0] sum;

    sum = 0;
    for (bit [11:0] a = REBUILT_2TO1; a <= DUPLICATES; a += 4) begin
      apb_read(a, data);
      if (a != HEADER_HITS) begin
        sum += data;
      end
      if (a == SKIPPED) begin
        skipped = data;
      end
    end
    if (sum != 32'(counted_invalidations)) begin
      fail($sformatf("counters add up to %0d, but %0d invalidations were accepted while enabled", sum, counted_invalidations));
    end
    if (exact_skips && snoops_since_reset == 0) begin
      if (skipped != 32'(expected_skips_max)) begin
        fail($sformatf("SKIPPED reads %0d, expected %0d", skipped, expected_skips_max));
      end
      apb_expect(CANCELLED, 32'd0);
    end else if (skipped > 32'(expected_skips_max)) begin
      fail($sformatf("SKIPPED reads %0d, more than the %0d blocks that could be skipped", skipped, expected_skips_max));
    end
  endtask

  // the flush waited for everything that idle and busy cover, so both must show at the first read
  task automatic wait_idle();
    bit [31:0] data;

    apb_read(STATUS, data);
    if (data != 32'h1) begin
      fail($sformatf("STATUS reads %h after the flush with no invalidation since, expected 001", data));
    end
    for (int slot = 0; slot < 8; slot++) begin
      apb_expect(12'h100 + 12'h20 * 12'(slot), {31'd0, surfaces[slot].enable});
    end
    @(negedge clk);
  endtask

  task automatic finish_run(bit exact_skips);
    wait_queues(20000);
    wait_flush();
    wait_idle();
    check_counters(exact_skips);
    @(negedge clk);
    check_memory();
    finish_bench();
  endtask

  function automatic void finish_bench();
    $display("checked: %0d beats, %0d blocks, %0d header writes, %0d header nibbles, %0d snoops, %0d memory blocks",
             checked_beats, checked_blocks, checked_headers, checked_nibbles, checked_snoops, checked_memory);
    $display("checked: %0d reads, %0d invalidations, %0d flushes, %0d snoop hits, %0d reset-window edges, %0d blocks left inconsistent by a reset",
             read_count, accepted_invalidations, flush_count, total_hits, port_checks, skipped_inconsistent);
    $display("latency: west %0d..%0d over %0d beats, east %0d..%0d over %0d beats, snoop %0d..%0d over %0d hits",
             west_min, west_max, west_count, east_min, east_max, east_count, snoop_min, snoop_max, snoop_latency_count);
    for (int k = 0; k < 4; k++) begin
      if (west_slices[k] > 0 || east_slices[k] > 0) begin
        $display("latency: slice %0d west%s, east%s", k, histogram(west_histogram[k]), histogram(east_histogram[k]));
      end
    end
    if (dcc_probe_pkg::unplaced > 0) begin
      fail($sformatf("%0d register file accesses could not be placed in a slice buffer", dcc_probe_pkg::unplaced));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endfunction

  // reference model self-check

  task automatic check_reference();
    dcc_ref_pkg::encoding_t encoding;
    dcc_ref_pkg::decoding_t decoded;
    logic [2047:0] block;
    logic [255:0] row;

    // zero block, where predictor 0 wins the tie with 2
    encoding = dcc_ref_pkg::encode('0);
    if (encoding.predictor != 0 || encoding.size != 50 || encoding.code != 2 || encoding.stream != '0) begin
      fail("reference: zero block");
    end

    // constant pixel, anchor at stream bit 18
    for (int i = 0; i < 64; i++) begin
      block[32 * i +: 32] = 32'h11223344;
    end
    encoding = dcc_ref_pkg::encode(block);
    row = '0;
    row[49:18] = 32'h11223344;
    if (encoding.size != 50 || encoding.stream[255:0] != row) begin
      fail("reference: constant block");
    end

    // red ramp, where the gradient needs 2 bits for R
    block = '0;
    for (int i = 0; i < 64; i++) begin
      block[32 * i +: 8] = 8'(i % 8);
    end
    encoding = dcc_ref_pkg::encode(block);
    row = 256'h1_5550_0000_0000_000a;
    if (encoding.predictor != 2 || encoding.widths[0] != 2 || encoding.size != 178 || encoding.stream[255:0] != row) begin
      fail($sformatf("reference: ramp block, predictor %0d size %0d", encoding.predictor, encoding.size));
    end

    // noise block, skipped at 2098 bits
    block = random_block();
    block[7:0] = 8'h00;
    block[39:32] = 8'h80;
    encoding = dcc_ref_pkg::encode(block);
    if (encoding.code != 0) begin
      fail("reference: noise block not skipped");
    end

    // round trips
    for (int i = 0; i < 24; i++) begin
      block = shaped_block(i % 3, i % 16);
      encoding = dcc_ref_pkg::encode(block);
      if (encoding.code == 0) begin
        fail("reference: shaped block did not compress");
        continue;
      end
      decoded = dcc_ref_pkg::decode(encoding.stream, encoding.code);
      if (!decoded.ok || decoded.block != block) begin
        fail($sformatf("reference: round trip %0d failed", i));
      end
    end
  endtask

  // sustained workload

  bit snooper_stop;

  // the target slice turns after every hit so that each slice's snoop latency is measured
  task automatic snoop_pending_blocks(int interval);
    bit [35:0] addr;
    bit [35:0] previous;
    int slice;

    previous = '1;
    slice = 0;
    while (!snooper_stop) begin
      cycles(uniform(interval / 2, interval));
      addr = pending_block(slice);
      if (addr != '1 && addr != previous && snoop_queue.size() == 0) begin
        render_write(addr);
        previous = addr;
        slice = (slice + 1) % 4;
      end
    end
  endtask

  function automatic void print_slice_latencies();
    string channels [3] = '{"west", "east", "snoop"};

    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 3; c++) begin
        $display("LATENCY slice=%0d channel=%s min=%0d max=%0d transfers=%0d", k, channels[c],
                 slice_count[k][c] > 0 ? slice_min[k][c] : -1, slice_max[k][c], slice_count[k][c]);
      end
    end
  endfunction

  task automatic test_workload();
    int total;
    int first;
    int last;
    int start;
    real rate;

    total = 1600;
    pct_flat = 10;
    pct_4to1 = 45;
    pct_2to1 = 30;
    pct_precompressed = 2;
    l2_latency_min = 16;
    l2_latency_max = 48;
    l2_beat_spread = 6;
    start_walker(2, 64);
    queue_runs(2, 0, 64, total);

    snooper_stop = 0;
    start = edge_count;
    fork
      snoop_pending_blocks(80);
      begin
        while (accepted_reads.size() < total && edge_count - start < 20000) begin
          cycles(16);
        end
        snooper_stop = 1;
      end
    join

    if (accepted_reads.size() < total) begin
      fail($sformatf("only %0d of %0d blocks were read", accepted_reads.size(), total));
    end else begin
      first = total / 8;
      last = total - total / 8;
      rate = real'(accepted_reads[last] - accepted_reads[first]) / real'(last - first);
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE cycles_per_block %0.3f", rate);
    end
    cycles(200);
    if (west_count == 0 || east_count == 0 || snoop_latency_count == 0) begin
      fail("no latency was measured on some channel");
    end
    for (int k = 0; k < 4; k++) begin
      if (west_slices[k] == 0 || east_slices[k] == 0) begin
        fail($sformatf("slice %0d carried no measured beat", k));
      end
    end
    $display("FIGURE west_latency_min %0d", west_min);
    $display("FIGURE west_latency_max %0d", west_max);
    $display("FIGURE east_latency_min %0d", east_min);
    $display("FIGURE east_latency_max %0d", east_max);
    $display("FIGURE snoop_latency_min %0d", snoop_min);
    $display("FIGURE snoop_latency_max %0d", snoop_max);
    print_slice_latencies();
    finish_run(0);
  endtask

  // scattered stream

  task automatic test_scattered();
    int total;
    int first;
    int last;
    int start;

    total = 480;
    pct_precompressed = 3;
    start_walker(1, 1024);
    for (int i = 0; i < total; i++) begin
      invalidate(0, block_at(0, (i * 389) % 1024, uniform(0, 63)));
    end
    start = edge_count;
    while (accepted_reads.size() < total && edge_count - start < 20000) begin
      cycles(16);
    end
    if (accepted_reads.size() < total) begin
      fail($sformatf("only %0d of %0d blocks were read", accepted_reads.size(), total));
    end else begin
      first = total / 8;
      last = total - total / 8;
      $display("FIGURE scattered_cycles_per_block %0.3f",
               real'(accepted_reads[last] - accepted_reads[first]) / real'(last - first));
    end
    finish_run(1);
  endtask

  // duplicates and second writes

  task automatic wait_request(bit [35:0] addr);
    int start;

    start = edge_count;
    while (!(l2_req_valid && l2_req_addr == addr) && edge_count - start < 2000) begin
      @(negedge clk);
    end
    if (edge_count - start >= 2000) begin
      fail($sformatf("no read request for block %h", addr));
    end
  endtask

  task automatic wait_read(bit [35:0] addr, int after, output int id);
    int start;

    start = edge_count;
    id = latest_read(addr);
    while ((id < 0 || reads[id].accept_edge < after) && edge_count - start < 3000) begin
      @(negedge clk);
      id = latest_read(addr);
    end
    if (id < 0 || reads[id].accept_edge < after) begin
      fail($sformatf("block %h was never read", addr));
      id = -1;
    end
  endtask

  task automatic wait_landed();
    while (snoop_queue.size() > 0) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  function automatic bit [35:0] fresh_block(int slot, int line, ref int nibble);
    bit [35:0] addr;

    addr = block_at(slot, line, nibble);
    while (!compressible(addr) && nibble < 63) begin
      nibble++;
      addr = block_at(slot, line, nibble);
    end
    nibble++;
    return addr;
  endfunction

  task automatic wait_until(int id, int stage, int limit);
    int start;
    bit done;

    start = edge_count;
    done = 0;
    while (!done && edge_count - start < limit) begin
      case (stage)
        2: done = reads[id].returned >= 3;
        3: done = reads[id].returned == 8;
        4: done = reads[id].committed;
        5: done = reads[id].committed && reads[id].last_port_edge >= 0 && edge_count > reads[id].last_port_edge + 40;
        default: done = reads[id].header_edge >= 0;
      endcase
      if (!done) begin
        @(negedge clk);
      end
    end
    if (!done) begin
      fail($sformatf("block %h never reached stage %0d", reads[id].addr, stage));
    end
  endtask

  task automatic test_ordering();
    bit [31:0] duplicates;
    bit [35:0] addr;
    int nibble;
    int id;
    int start;

    pct_flat = 20;
    pct_4to1 = 50;
    pct_2to1 = 30;
    start_walker(1, 64);
    apb_write(WRITEOUT_AGE, 32'd64);

    // pairs queued while no read is taken
    l2_req_stall_pct = 100;
    cycles(4);
    for (int i = 0; i < 6; i++) begin
      addr = block_at(0, 1, 3 * i);
      invalidate(0, addr);
      invalidate(0, addr);
    end
    shader_write(0, block_at(0, 1, 40));
    invalidate(0, block_at(0, 1, 40));
    wait_queues(2000);
    cycles(40);
    l2_req_stall_pct = 0;
    cycles(400);
    apb_read(DUPLICATES, duplicates);
    // the shader write lands before either entry of its block is taken, so it is a seventh pair
    if (duplicates != 7) begin
      fail($sformatf("DUPLICATES reads %0d after seven pairs queued before dispatch", duplicates));
    end

    // second shader write at each stage of the first rebuild
    nibble = 0;
    for (int stage = 0; stage < 7; stage++) begin
      addr = fresh_block(0, 2 + stage, nibble);
      nibble = 0;
      start = edge_count;
      case (stage)
        0: begin
          // more entries ahead of it than there are intake slots, so it cannot have left the queue
          l2_req_stall_pct = 100;
          for (int line = 20; line < 22; line++) begin
            for (int n = 0; n < 48; n++) begin
              invalidate(0, block_at(0, line, n));
            end
          end
          invalidate(0, addr);
          wait_queues(2000);
          cycles(20);
          shader_write(0, addr);
          wait_landed();
          cycles(4);
          l2_req_stall_pct = 0;
        end
        1: begin
          l2_req_stall_pct = 100;
          invalidate(0, addr);
          wait_request(addr);
          cycles(3);
          shader_write(0, addr);
          wait_landed();
          cycles(3);
          l2_req_stall_pct = 0;
        end
        default: begin
          l2_beat_spread = stage == 2 ? 30 : 8;
          if (stage == 5) begin
            apb_write(WRITEOUT_AGE, 32'd1024);
          end
          if (stage == 6) begin
            apb_write(WRITEOUT_AGE, 32'd64);
            hdr_credit_hold = 1;
          end
          invalidate(0, addr);
          wait_read(addr, start, id);
          if (id >= 0) begin
            wait_until(id, stage, 3000);
          end
          shader_write(0, addr);
          wait_landed();
          cycles(20);
          hdr_credit_hold = 0;
        end
      endcase
      cycles(300);
      id = blocks[addr].read_ids.size() > 0 ? blocks[addr].read_ids[0] : -1;
      if (id >= 0) begin
        $display("stage %0d: first rebuild of %h code %0d, commit edge %0d, header edge %0d, credit edge %0d, hit at snoop %0d, overwritten at %0d; %0d reads in all",
                 stage, addr, reads[id].code, reads[id].commit_edge, reads[id].header_edge, reads[id].credit_edge,
                 reads[id].hit_edge, reads[id].overwrite_edge, blocks[addr].read_ids.size());
      end else begin
        $display("stage %0d: block %h read %0d times", stage, addr, blocks[addr].read_ids.size());
      end
    end
    l2_beat_spread = 8;
    cancel_burst();
    finish_run(0);
  endtask

  // reads held long enough for one cancel, then for more cancels than the cancel list holds
  task automatic cancel_burst();
    bit [35:0] held [$];
    bit [31:0] duplicates;
    bit [31:0] cancelled;
    bit [31:0] data;
    int start;
    int landed;
    int id;

    apb_read(DUPLICATES, duplicates);
    apb_read(CANCELLED, cancelled);
    l2_latency_min = 700;
    l2_latency_max = 720;
    start = edge_count;
    for (int line = 24; line < 27; line++) begin
      for (int n = 0; n < 13; n++) begin
        invalidate(0, block_at(0, line, 4 * n + line % 4));
        held.push_back(block_at(0, line, 4 * n + line % 4));
      end
    end
    wait_queues(2000);
    foreach (held[i]) begin
      wait_read(held[i], start, id);
    end

    // a block in flight beside a cancelled block of its line is still a duplicate at once
    render_write(held[1]);
    wait_landed();
    cycles(8);
    invalidate(0, held[0]);
    wait_queues(200);
    cycles(40);
    apb_read(DUPLICATES, data);
    if (data != duplicates + 1) begin
      fail($sformatf("DUPLICATES rose by %0d, not 1, for a second invalidation of block %h in flight",
                     data - duplicates, held[0]));
    end
    apb_expect(12'h100, 32'h1);

    // 22 cancels in flight at once, so the list fills and entries are marked
    for (int i = 2; i < 23; i++) begin
      shader_write(0, held[i]);
    end
    wait_landed();
    landed = edge_count;
    l2_latency_min = 8;
    l2_latency_max = 40;
    wait_queues(2000);
    for (int i = 2; i < 23; i++) begin
      wait_read(held[i], landed, id);
    end
    cycles(100);
    apb_read(CANCELLED, data);
    if (data != cancelled + 22) begin
      fail($sformatf("CANCELLED rose by %0d, not 22, for 22 snoops of blocks in flight", data - cancelled));
    end
    $display("cancel burst: %0d reads held, CANCELLED %0d to %0d", held.size(), cancelled, data);
  endtask

  // snoops around a commit

  task automatic sweep_commit(int first_offset, int last_offset, int step, int line, ref int cancelled, ref int hit);
    bit [35:0] addr;
    int nibble;
    int id;
    int start;

    nibble = 0;
    for (int offset = first_offset; offset <= last_offset; offset += step) begin
      addr = fresh_block(0, line, nibble);
      start = edge_count;
      invalidate(0, addr);
      wait_read(addr, start, id);
      if (id < 0) begin
        return;
      end
      while (edge_count < reads[id].accept_edge + offset - 2) begin
        @(negedge clk);
      end
      render_write(addr);
      cycles(60);
      if (!reads[id].committed) begin
        cancelled++;
      end else if (reads[id].hit_edge >= 0) begin
        hit++;
      end
    end
  endtask

  task automatic test_commit_sweep();
    bit [35:0] addr;
    int nibble;
    int id;
    int start;
    int offset;
    int cancelled;
    int hit;

    l2_in_order = 1;
    l2_latency_min = 10;
    l2_latency_max = 10;
    blk_credit_delay_max = 1;
    start_walker(1, 64);

    for (int ratio = 0; ratio < 2; ratio++) begin
      pct_flat = 0;
      pct_4to1 = ratio == 0 ? 100 : 0;
      pct_2to1 = ratio == 0 ? 0 : 100;
      nibble = 0;
      addr = fresh_block(0, 10 * ratio, nibble);
      start = edge_count;
      invalidate(0, addr);
      wait_read(addr, start, id);
      if (id < 0) begin
        break;
      end
      wait_until(id, 4, 2000);
      offset = reads[id].commit_edge - reads[id].accept_edge;
      $display("sweep: %0d rows, commit %0d edges after the read", reads[id].rows, offset);
      cancelled = 0;
      hit = 0;
      sweep_commit(offset - 6, offset + 6, 1, 10 * ratio + 1, cancelled, hit);
      $display("sweep: %0d cancelled, %0d hit", cancelled, hit);
      if (cancelled == 0 || hit == 0) begin
        fail("the commit sweep did not reach both outcomes");
      end

      // snoops while the block waits in the intake buffer, is encoded or waits in the output queue
      cancelled = 0;
      hit = 0;
      sweep_commit(offset - 33, offset - 9, 3, 10 * ratio + 2, cancelled, hit);
      $display("sweep before the commit: %0d cancelled, %0d hit", cancelled, hit);
      if (cancelled != 9) begin
        fail($sformatf("%0d of 9 snoops well before the commit cancelled it", cancelled));
      end
    end
    held_commit_cancels();
    finish_run(0);
  endtask

  // with write credits withheld, each slice's output queue fills behind a head that cannot commit
  // and its intake buffer fills behind that; every held block but those heads is snooped, and the
  // blocks beyond the OQ_BLOCKS outside an intake buffer must drop without room in the output queue
  task automatic held_commit_cancels();
    bit [35:0] targets [$];
    bit [31:0] cancelled;
    bit [31:0] data;
    int held [4];
    int oldest [4];
    int start;
    int count;
    int expected;

    pct_flat = 0;
    pct_4to1 = 100;
    pct_2to1 = 0;
    apb_read(CANCELLED, cancelled);
    blk_credit_hold = 1;
    start = edge_count;
    for (int line = 20; line < 23; line++) begin
      for (int n = 0; n < 64; n++) begin
        invalidate(0, block_at(0, line, n));
      end
    end
    wait_queues(3000);

    // reads stop once every intake slot is taken
    count = -1;
    while (read_count != count && edge_count - start < 4000) begin
      count = read_count;
      cycles(150);
    end

    held = '{default: 0};
    oldest = '{default: -1};
    for (int id = 0; id < read_count; id++) begin
      if (reads[id].epoch == epoch && reads[id].accept_edge >= start && !reads[id].committed) begin
        if (reads[id].returned < 8) begin
          fail($sformatf("block %h still waits for beats while credits are withheld", reads[id].addr));
        end
        held[reads[id].slice]++;
        if (oldest[reads[id].slice] < 0) begin
          oldest[reads[id].slice] = id;
        end else begin
          targets.push_back(reads[id].addr);
        end
      end
    end
    expected = 0;
    foreach (held[k]) begin
      expected += held[k] > OQ_BLOCKS ? held[k] - OQ_BLOCKS : 0;
    end
    if (expected == 0) begin
      fail($sformatf("no intake buffer filled behind a full output queue (%0d, %0d, %0d, %0d blocks held)",
                     held[0], held[1], held[2], held[3]));
    end

    foreach (targets[i]) begin
      render_write(targets[i]);
    end
    wait_landed();
    cycles(200);
    apb_read(CANCELLED, data);
    if (data - cancelled < 32'(expected)) begin
      fail($sformatf("CANCELLED rose by %0d while write credits were withheld, but %0d snooped blocks were in intake buffers",
                     data - cancelled, expected));
    end
    $display("held commits: %0d, %0d, %0d, %0d blocks held, %0d snooped, CANCELLED %0d to %0d",
             held[0], held[1], held[2], held[3], targets.size(), cancelled, data);
    blk_credit_hold = 0;
  endtask

  // even lines have buffered records without these blocks, so each is rebuilt and not dropped; odd
  // lines have none, and their entries retire beside entries that merge into a record
  task automatic buffered_lookups();
    bit [35:0] targets [$];
    bit [31:0] duplicates;
    bit [31:0] data;
    int start;
    int id;

    apb_read(DUPLICATES, duplicates);
    start = edge_count;
    for (int line = 0; line < 28; line++) begin
      for (int n = 14 + 16 * ((line / 2) % 2); n < 64; n += 32) begin
        invalidate(0, block_at(0, line, n));
        targets.push_back(block_at(0, line, n));
      end
    end
    wait_queues(3000);
    foreach (targets[i]) begin
      wait_read(targets[i], start, id);
    end
    apb_read(DUPLICATES, data);
    if (data != duplicates) begin
      fail($sformatf("DUPLICATES rose by %0d for blocks of buffered lines with no header pending", data - duplicates));
    end
    cycles(200);
  endtask

  // every pending block is snooped, line by line and mostly on consecutive cycles, while retires of
  // new blocks merge into the same records
  task automatic merges_under_snoops();
    bit [35:0] targets [$];

    for (int line = 0; line < 28; line++) begin
      invalidate(0, block_at(0, line, 2 + line % 5));
      invalidate(0, block_at(0, line, 59 + line % 3));
    end
    cycles(90);
    foreach (blocks[a]) begin
      if (blocks[a].pending_header >= 0 && reads[blocks[a].pending_header].epoch == epoch &&
          reads[blocks[a].pending_header].hit_edge < 0 && reads[blocks[a].pending_header].overwrite_edge < 0) begin
        targets.push_back(a);
      end
    end
    foreach (targets[i]) begin
      render_write(targets[i]);
      if (uniform(0, 9) == 0) begin
        wait_landed();
        cycles(uniform(1, 6));
      end
    end
    wait_queues(3000);
    cycles(300);
    $display("merges under snoops: %0d pending blocks snooped", targets.size());
  endtask

  // one header bank, then withheld header credits

  task automatic test_bank_snoops();
    bit [35:0] addr;
    bit [35:0] targets [$];
    int line;

    pct_flat = 20;
    pct_4to1 = 50;
    pct_2to1 = 30;
    start_walker(1, 64);
    apb_write(RETIRE_TIME, 32'd2);
    apb_write(WRITEOUT_AGE, 32'd65535);

    for (int line = 0; line < 32; line += 2) begin
      for (int n = 0; n < 6; n++) begin
        invalidate(0, block_at(0, line, 9 * n));
      end
    end
    wait_queues(3000);
    cycles(800);
    buffered_lookups();

    for (int i = 0; i < 300; i++) begin
      line = 2 * uniform(0, 15);
      render_write(block_at(0, line, 9 * uniform(0, 6)));
      if (i % 3 == 0) begin
        line = 2 * uniform(0, 15);
        invalidate(0, block_at(0, line, uniform(0, 63)));
      end
    end
    wait_queues(3000);
    cycles(300);
    merges_under_snoops();

    // many lines pending while no header credit returns
    hdr_credit_hold = 1;
    apb_write(WRITEOUT_AGE, 32'd40);
    for (int line = 32; line < 64; line++) begin
      for (int n = 0; n < 3; n++) begin
        invalidate(0, block_at(0, line, 20 * n + line % 7));
      end
    end
    for (int line = 0; line < 32; line += 2) begin
      invalidate(0, block_at(0, line + 1, 5));
    end
    cycles(600);
    for (int i = 0; i < 40; i++) begin
      addr = pending_block();
      if (addr != '1) begin
        render_write(addr);
        targets.push_back(addr);
      end
      cycles(uniform(2, 12));
    end
    cycles(800);
    $display("bank snoops: %0d hits on pending blocks sent while header credits were withheld", targets.size());
    hdr_credit_hold = 0;
    finish_run(0);
  endtask

  // flush, then core reset

  task automatic traffic(int lines_from, int count, int shader_every);
    queue_runs(2, lines_from, 16, count);
    for (int i = 0; i < count / shader_every; i++) begin
      shader_write(3'(i % 2), random_block_at(i % 2, lines_from, 8, 1));
    end
  endtask

  task automatic check_reset_values();
    apb_expect(CTRL, 0);
    apb_expect(STATUS, 1);
    apb_expect(RETIRE_TIME, 16);
    apb_expect(WRITEOUT_AGE, 1024);
    for (bit [11:0] a = REBUILT_2TO1; a <= DUPLICATES; a += 4) begin
      apb_expect(a, 0);
    end
    for (int slot = 0; slot < 8; slot++) begin
      for (bit [11:0] a = 0; a <= 12'h10; a += 4) begin
        apb_expect(12'h100 + 12'h20 * 12'(slot) + a, 0);
      end
    end
  endtask

  task automatic test_flush_reset();
    blk_pool_delay = '{16, 16, 16, 16};
    hdr_pool_delay = 16;
    start_walker(2, 32);
    traffic(0, 300, 20);
    wait_queues(10000);
    wait_flush();
    wait_idle();
    check_counters(0);

    // every writable bit set, so the reset has each one to clear
    apb_write(RETIRE_TIME, 32'hff);
    apb_write(WRITEOUT_AGE, 32'hffff);
    for (int slot = 0; slot < 8; slot++) begin
      if (surfaces[slot].enable) begin
        apb_write(12'h100 + 12'h20 * 12'(slot), 32'd0);
      end
      for (bit [11:0] offset = 12'h04; offset <= 12'h10; offset += 4) begin
        apb_write(12'h100 + 12'h20 * 12'(slot) + offset, 32'hffff_ffff);
      end
    end

    rst_n <= 1'b0;
    cycles(12);
    foreach (blocks[a]) begin
      if (blocks[a].inconsistent) begin
        fail($sformatf("block %h was left inconsistent by a reset after a flush", a));
      end
    end
    rst_n <= 1'b1;
    cycles(120);
    check_reset_values();

    // LINE_COUNT left at its reset value makes an empty surface, so its invalidations are errors
    apb_write(12'h144, {2'b00, surface_base(2)});
    apb_write(12'h14c, surface_header(2)[31:0]);
    apb_write(12'h150, {25'd0, surface_header(2)[38:32]});
    apb_write(12'h140, 32'd1);
    start_walker(2, 32);
    for (int n = 0; n < 8; n++) begin
      invalidate(2, block_at(2, n, 3 * n));
    end
    traffic(16, 300, 20);
    finish_run(0);
  endtask

  // core reset in mid-traffic

  task automatic test_core_reset();
    bit [31:0] data;
    bit error;
    bit [35:0] addr;

    blk_pool_delay = '{16, 23, 57, 140};
    hdr_pool_delay = 37;
    l2_latency_min = 40;
    l2_latency_max = 110;
    start_walker(2, 32);
    traffic(0, 500, 10);
    while (read_count < 150) begin
      cycles(8);
    end

    rst_n <= 1'b0;
    fork
      begin
        apb_read(CTRL, data);
        #50ns;
        apb_write(RETIRE_TIME, 32'd5);
        apb_read(RETIRE_TIME, data);
      end
      cycles(220);
    join

    // one edge before release, so the snoop and invalidation are sampled at the first edge after it
    addr = block_at(0, 3, 7);
    render_write(addr);
    invalidate(0, block_at(0, 4, 9));
    @(negedge clk);
    rst_n <= 1'b1;
    apb_access(0, CTRL, 0, data, error);
    if (!error && data != 0) begin
      fail($sformatf("CTRL read in the first APB cycle after a core reset returned %h", data));
    end
    cycles(100);
    check_reset_values();

    // entries left from before the reset are dropped while CTRL.enable is 0
    wait_queues(5000);
    start_walker(2, 32);
    traffic(16, 400, 10);
    finish_run(0);
  endtask

  // APB reset in mid-traffic

  task automatic test_apb_reset();
    bit [31:0] line_patterns [3] = '{32'hffff_ffff, 32'h2aaa_aaaa, 32'h1555_5555};
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit error;
    int delay_ps;
    int busy_start;

    start_walker(2, 32);
    traffic(0, 900, 30);

    // register map
    apb_write(RETIRE_TIME, 32'h1ff);
    apb_expect(RETIRE_TIME, 32'hff);
    apb_write(WRITEOUT_AGE, 32'h12345);
    apb_expect(WRITEOUT_AGE, 32'h2345);
    apb_write(RETIRE_TIME, 32'd16);
    apb_write(WRITEOUT_AGE, 32'd1024);
    apb_write(CTRL, 32'h3);
    apb_expect(CTRL, 32'h1);
    apb_write(STATUS, 32'hffff_ffff);
    for (bit [11:0] a = REBUILT_2TO1; a <= DUPLICATES; a += 4) begin
      apb_write(a, 32'hffff_ffff);
    end
    apb_read(12'h02c, data);
    apb_read(12'h0fc, data);
    apb_read(12'h11c, data);
    apb_read(12'h200, data);
    apb_read(12'hffc, data);
    apb_write(12'h02c, 32'h1);
    apb_write(12'h118, 32'h1);
    apb_write(12'h800, 32'h1);
    apb_write(12'h104, 32'h1234);
    apb_write(12'h128, 32'h10);
    apb_expect(12'h104, {2'b00, surface_base(0)});
    apb_write(12'h1a4, 32'hffff_ffff);
    apb_write(12'h1a8, 32'h4321);
    apb_write(12'h1ac, 32'hdead_beef);
    apb_write(12'h1b0, 32'hffff_ffff);
    apb_expect(12'h1a4, 32'h3fff_ffff);
    apb_expect(12'h1a8, 32'h4321);
    apb_expect(12'h1ac, 32'hdead_beef);
    apb_expect(12'h1b0, 32'h7f);
    apb_write(12'h103, 32'h1);
    // The enable bit reads back at once. The busy bit is 1 while entries of
    // surface 0 from traffic() are queued; at 8 lanes they have drained by
    // now, at 4 lanes, which encode half as fast, they have not. So busy is
    // read again until it falls, for at most 16 cycles for each of the 900
    // entries: a 4-lane slice's time for a block, four times the rate of
    // the four slices.
    apb_read(12'h100, data);
    busy_start = edge_count;
    while (!apb_abandoned && data == 32'h3 && edge_count - busy_start < 16 * 900) begin
      apb_read(12'h100, data);
    end
    if (!apb_abandoned && data != 32'h1) begin
      fail($sformatf("APB read of 100 returned %h, expected 00000001 once surface 0's entries have left the queue", data));
    end

    // every LINE_COUNT bit of the free descriptors, set and cleared
    foreach (line_patterns[p]) begin
      for (int slot = 2; slot < 8; slot++) begin
        apb_write(12'h108 + 12'h20 * 12'(slot), line_patterns[p]);
      end
      for (int slot = 2; slot < 8; slot++) begin
        apb_read(12'h108 + 12'h20 * 12'(slot), data);
      end
    end

    // resets at random points of an access, each followed at once by another
    for (int i = 0; i < 8; i++) begin
      old_value = 32'(retire_time);
      new_value = 32'(uniform(1, 255));
      delay_ps = uniform(0, 40000);
      fork
        begin
          if (i % 2 == 0) begin
            apb_access(1, RETIRE_TIME, new_value, data, error);
          end else begin
            apb_access(0, WRITEOUT_AGE, 0, data, error);
          end
        end
        begin
          #(delay_ps * 1ps);
          apb_presetn <= 1'b0;
          #(uniform(3000, 30000) * 1ps);
          apb_presetn <= 1'b1;
        end
      join
      if (!apb_abandoned && !error && i % 2 == 0) begin
        retire_time = new_value;
      end
      apb_access(0, RETIRE_TIME, 0, data, error);
      if (error) begin
        fail("RETIRE_TIME read in the first APB cycle after an APB reset gave pslverr");
      end else if (data == new_value && i % 2 == 0) begin
        retire_time = new_value;
      end else if (data != 32'(retire_time)) begin
        fail($sformatf("RETIRE_TIME read %h after an APB reset, expected %h or %h", data, old_value, new_value));
      end
      new_value = 32'(uniform(1, 255));
      apb_write(RETIRE_TIME, new_value);
      apb_expect(RETIRE_TIME, new_value);
      cycles(uniform(10, 200));
    end
    apb_write(RETIRE_TIME, 32'd16);
    finish_run(0);
  endtask

  // descriptor reuse

  task automatic test_descriptors();
    bit [31:0] data;
    int tries;

    start_walker(2, 16);
    apb_write(RETIRE_TIME, 32'd255);
    apb_write(WRITEOUT_AGE, 32'd65535);
    for (int line = 0; line < 4; line++) begin
      for (int n = 0; n < 64; n += 5) begin
        invalidate(0, block_at(0, line, n));
      end
    end
    wait_queues(3000);
    cycles(300);

    apb_write(12'h100, 32'd0);
    tries = 0;
    data = 32'h2;
    while (data[1] && tries < 20) begin
      apb_read(12'h100, data);
      tries++;
    end
    if (data[1]) begin
      fail("descriptor 0 stayed busy after its queue drained");
    end

    // fields of an enabled descriptor are locked
    apb_write(12'h124, {2'b00, surface_base(5)});
    apb_write(12'h130, 32'h1);
    apb_expect(12'h124, {2'b00, surface_base(1)});

    // old pending lines keep the header base they were given
    render_write(block_at(0, 1, 5));
    render_write(block_at(0, 2, 10));
    setup_surface(0, surface_base(4), 16, surface_header(4));
    for (int n = 0; n < 64; n += 7) begin
      invalidate(0, block_at(0, 2, n));
    end
    invalidate(0, surface_base(0) * 64 + 36'd70);
    invalidate(0, surface_base(1) * 64 + 36'd16 * 64);
    invalidate(6, surface_base(1) * 64 + 36'd3);
    wait_queues(3000);
    cycles(200);

    apb_write(CTRL, 32'd0);
    for (int n = 0; n < 8; n++) begin
      invalidate(1, block_at(1, 3, n));
      invalidate(5, 36'd99);
    end
    wait_queues(3000);
    apb_write(CTRL, 32'd1);
    apb_write(RETIRE_TIME, 32'd16);
    apb_write(WRITEOUT_AGE, 32'd1024);
    for (int n = 0; n < 64; n += 3) begin
      invalidate(1, block_at(1, 5, n));
    end
    wait_queues(3000);
    busy_order();
    finish_run(0);
  endtask

  // slots 4 to 7 queue interleaved, each with four entries more than the one before, so their busy
  // bits must fall in slot order while reads are taken slowly; every entry has a line of its own and
  // joins none for 255 cycles, so lookups also wait for a free tracker entry
  task automatic busy_order();
    bit [31:0] data;
    bit [3:0] cleared;
    int polls;

    for (int slot = 4; slot < 8; slot++) begin
      setup_surface(slot, surface_base(slot + 8), 20, surface_header(slot + 8));
    end
    apb_write(RETIRE_TIME, 32'd255);
    l2_req_stall_pct = 100;
    cycles(4);
    for (int i = 0; i < 20; i++) begin
      for (int slot = 4; slot < 8; slot++) begin
        if (i < 4 * (slot - 2)) begin
          invalidate(3'(slot), block_at(slot, i, 3 * i));
        end
      end
    end
    wait_queues(2000);
    cycles(40);
    apb_read(STATUS, data);
    if (data[15:12] != 4'hf) begin
      fail($sformatf("STATUS busy reads %h with entries of slots 4 to 7 queued behind a stalled read", data[15:8]));
    end

    l2_req_stall_pct = 90;
    cleared = 0;
    polls = 0;
    while (cleared != 4'hf && polls < 80) begin
      apb_read(STATUS, data);
      polls++;
      for (int slot = 4; slot < 8; slot++) begin
        if (cleared[slot - 4] && data[8 + slot]) begin
          fail($sformatf("busy of slot %0d rose again with no invalidation for it", slot));
        end
        if (!data[8 + slot]) begin
          cleared[slot - 4] = 1;
        end
        if (!data[8 + slot] && slot > 4 && data[8 + slot - 1]) begin
          fail($sformatf("busy of slot %0d fell before that of slot %0d, whose last entry was queued earlier", slot, slot - 1));
        end
      end
    end
    if (cleared != 4'hf) begin
      fail($sformatf("busy of slots 4 to 7 did not fall (STATUS %h)", data));
    end
    $display("busy order: slots 4 to 7 clear after %0d reads of STATUS", polls);
    l2_req_stall_pct = 0;
    apb_write(RETIRE_TIME, 32'd16);
  endtask

  // random traffic

  // two rounds, each with its own draw of the neighbours' timing and the two registers
  task automatic test_random();
    pct_precompressed = 10;
    start_walker(3, 6);
    random_round();
    wait_queues(10000);
    wait_flush();
    random_round();
    finish_run(0);
  endtask

  task automatic random_round();
    int slot;
    int pick;
    bit [35:0] addr;

    l2_latency_min = uniform(4, 30);
    l2_latency_max = l2_latency_min + uniform(0, 90);
    l2_beat_spread = uniform(0, 20);
    l2_req_stall_pct = uniform(0, 30);
    l2_ret_idle_pct = uniform(0, 30);
    blk_credit_delay_max = uniform(1, 30);
    hdr_credit_delay_max = uniform(2, 60);
    inv_idle_pct = uniform(0, 40);
    apb_write(RETIRE_TIME, 32'(uniform(1, 64)));
    apb_write(WRITEOUT_AGE, 32'(uniform(8, 400)));

    for (int cycle = 0; cycle < 5000; cycle++) begin
      @(negedge clk);
      slot = uniform(0, 2);
      pick = uniform(0, 999);
      if (pick < 300) begin
        invalidate(3'(slot), random_block_at(slot, 0, 6, 1));
      end else if (pick < 340) begin
        shader_write(3'(slot), random_block_at(slot, 0, 6, 1));
      end else if (pick < 360) begin
        render_write(random_block_at(slot, 0, 6, 1));
      end else if (pick < 380) begin
        addr = pending_block();
        if (addr != '1) begin
          if (uniform(0, 1) == 0) begin
            render_write(addr);
          end else begin
            shader_write(3'(addr[35:6] >= surface_base(2) ? 2 : addr[35:6] >= surface_base(1) ? 1 : 0), addr);
          end
        end
      end
      while (inv_queue.size() > 64) begin
        @(negedge clk);
      end
      if (cycle == 2500) begin
        wait_queues(10000);
        wait_flush();
      end
      blk_credit_hold = cycle >= 1000 && cycle < 1400;
    end
    blk_credit_hold = 0;
  endtask

  // Render writes on every edge to 64 blocks whose headers the tracker
  // still holds, while a block of another line is rebuilt. Each hit takes
  // the tracker's write port for an edge, so the new block's dispatch is
  // written only after the run of writes, and its commit may arrive first.
  // Each round starts the writes a different number of cycles after the
  // new block's invalidation.
  task automatic test_streak();
    bit [35:0] late;

    pct_flat = 0;
    pct_4to1 = 100;
    pct_2to1 = 0;
    l2_latency_min = 8;
    l2_latency_max = 8;
    l2_in_order = 1;
    start_walker(1, 64);
    apb_write(RETIRE_TIME, 32'd255);
    apb_write(WRITEOUT_AGE, 32'd65535);
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < 64; n++) begin
        invalidate(0, block_at(0, 2 * round + 1, n));
      end
      wait_queues(4000);
      cycles(90);
      late = block_at(0, 2 * round + 2, 0);
      invalidate(0, late);
      cycles(2 * round + 2);
      for (int n = 0; n < 64; n++) begin
        render_write(block_at(0, 2 * round + 1, n));
      end
      wait_queues(4000);
      cycles(300);
    end
    finish_run(0);
  endtask

  // header write-out age

  // every header write of the round is checked against the commit of its earliest block, because its
  // record cannot be made before that entry retires, 8 cycles after the commit at the soonest
  task automatic age_round(int first_line, int line_count, int blocks_per_line, int gap);
    bit [35:0] targets [$];
    int ids [$];
    int first_write;
    int start;
    int id;
    int first;
    int earliest;
    bit done;

    first_write = header_log.size();
    start = edge_count;
    for (int line = first_line; line < first_line + line_count; line++) begin
      for (int n = 0; n < blocks_per_line; n++) begin
        invalidate(0, block_at(0, line, 7 + n));
        targets.push_back(block_at(0, line, 7 + n));
      end
    end
    wait_queues(1000);

    done = 0;
    while (!done && edge_count - start < writeout_age + 600) begin
      @(negedge clk);
      done = 1;
      foreach (targets[i]) begin
        id = latest_read(targets[i]);
        if (id < 0 || reads[id].accept_edge < start || reads[id].credit_edge < 0 || reads[id].credit_edge > edge_count) begin
          done = 0;
        end
      end
    end
    foreach (targets[i]) begin
      id = latest_read(targets[i]);
      if (id < 0 || reads[id].accept_edge < start) begin
        fail($sformatf("block %h was not read within %0d cycles of its invalidation", targets[i], edge_count - start));
      end else if (reads[id].header_edge < 0) begin
        fail($sformatf("header of block %h, committed at edge %0d, not written out by edge %0d with WRITEOUT_AGE %0d",
                       targets[i], reads[id].commit_edge, edge_count, writeout_age));
      end
    end

    for (int write = first_write; write < header_log.size(); write++) begin
      if (!header_write_reads.exists(write) || header_write_reads[write].size() == 0) begin
        continue;
      end
      ids = header_write_reads[write];
      first = ids[0];
      foreach (ids[i]) begin
        if (reads[ids[i]].commit_edge < reads[first].commit_edge) begin
          first = ids[i];
        end
      end
      earliest = reads[first].commit_edge + 8 + writeout_age;
      $display("header age: line %h mask %h written at edge %0d, %0d cycles after the commit of block %h",
               header_log[write].addr, header_log[write].mask, header_log[write].port_edge,
               header_log[write].port_edge - reads[first].commit_edge, reads[first].addr);
      if (header_log[write].port_edge < earliest) begin
        fail($sformatf("header line %h (mask %h) written at edge %0d, %0d cycles after the commit of block %h at edge %0d, before WRITEOUT_AGE %0d allows (edge %0d)",
                       header_log[write].addr, header_log[write].mask, header_log[write].port_edge,
                       header_log[write].port_edge - reads[first].commit_edge, reads[first].addr,
                       reads[first].commit_edge, writeout_age, earliest));
      end
    end
    cycles(gap);
  endtask

  // lone lines with idle gaps between them, so that a new record takes the number of one written
  // out long before; each must still wait out WRITEOUT_AGE from its own creation
  // lone lines with gaps, so that a new line's record takes the number of the last head record
  task automatic header_age();
    l2_latency_min = 20;
    l2_latency_max = 20;
    apb_write(RETIRE_TIME, 32'd0);
    apb_write(WRITEOUT_AGE, 32'd300);
    cycles(20);

    age_round(0, 1, 1, 500);
    age_round(1, 1, 1, 500);
    age_round(2, 2, 1, 120);
    age_round(4, 1, 1, 0);
    age_round(5, 1, 8, 350);
    age_round(6, 1, 1, 0);
  endtask

  // descriptor rewrite over pending lines

  bit [38:0] rewrite_expected [bit [35:0]];
  bit [38:0] rewrite_old [bit [35:0]];

  function automatic bit [38:0] header_line_of(int slot, bit [35:0] addr);
    return surfaces[slot].header_base + 39'(addr[35:6] - surfaces[slot].block_base);
  endfunction

  // callers leave the descriptor alone until the invalidation is accepted, so these are the fields it meets
  task automatic rewrite_invalidate(int slot, bit [35:0] addr, bit after_rewrite, bit [38:0] old_header);
    invalidate(3'(slot), addr);
    rewrite_expected[addr] = header_line_of(slot, addr);
    if (after_rewrite) begin
      rewrite_old[addr] = old_header + 39'(addr[35:6] - surfaces[slot].block_base);
    end
  endtask

  task automatic disable_descriptor(int slot);
    bit [11:0] descriptor;
    bit [31:0] data;
    int tries;

    descriptor = 12'h100 + 12'h20 * 12'(slot);
    apb_write(descriptor, 32'd0);
    tries = 0;
    data = 32'h2;
    while (data[1] && tries < 20) begin
      apb_read(descriptor, data);
      tries++;
    end
    if (data[1]) begin
      fail($sformatf("descriptor %0d stayed busy with its entries dispatched", slot));
    end
  endtask

  task automatic rewrite_header(int slot, bit [38:0] header);
    bit [11:0] descriptor;

    descriptor = 12'h100 + 12'h20 * 12'(slot);
    disable_descriptor(slot);
    apb_write(descriptor + 12'h0c, header[31:0]);
    apb_write(descriptor + 12'h10, {25'd0, header[38:32]});
    apb_write(descriptor, 32'd1);
  endtask

  task automatic wait_committed(bit [35:0] addr, int after, int limit);
    int start;
    int id;

    start = edge_count;
    id = latest_read(addr);
    while ((id < 0 || reads[id].accept_edge < after || !reads[id].committed) && edge_count - start < limit) begin
      @(negedge clk);
      id = latest_read(addr);
    end
  endtask

  task automatic wait_late(bit [35:0] addr, int after, int limit);
    int id;

    wait_committed(addr, after, limit);
    id = latest_read(addr);
    if (id < 0 || reads[id].accept_edge < after || !reads[id].committed) begin
      fail($sformatf("block %h was not committed within %0d cycles of its invalidation", addr, limit));
    end
  endtask

  function automatic void check_held(bit [35:0] addr);
    int id;

    id = latest_read(addr);
    if (id >= 0 && reads[id].header_edge >= 0) begin
      fail($sformatf("header of block %h written at edge %0d, long before WRITEOUT_AGE %0d",
                     addr, reads[id].header_edge, writeout_age));
    end
  endfunction

  // each block's code must reach the header line of the fields at its invalidation, and a block
  // invalidated after the change must never reach a line of the old mapping
  function automatic void check_rewrite_lines(int first_write, string change = "the descriptor rewrite");
    string when;
    bit [35:0] addr;
    int id;
    int nibble;
    int found;

    foreach (rewrite_expected[a]) begin
      addr = a;
      nibble = int'(addr[5:0]);
      id = latest_read(addr);
      if (id < 0) begin
        fail($sformatf("block %h was never read", addr));
        continue;
      end
      found = 0;
      for (int write = first_write; write < header_log.size(); write++) begin
        if (!header_log[write].mask[nibble] || !line_map.exists(header_log[write].addr) ||
            line_map[header_log[write].addr] != addr[35:6]) begin
          continue;
        end
        if (header_log[write].addr == rewrite_expected[addr]) begin
          found++;
        end else begin
          if (rewrite_old.exists(addr)) begin
            when = "after";
          end else begin
            when = "before";
          end
          fail($sformatf("header of block %h, invalidated %s %s, written to header line %h (mask %h) at edge %0d, expected line %h",
                         addr, when, change, header_log[write].addr, header_log[write].mask, header_log[write].port_edge,
                         rewrite_expected[addr]));
        end
      end
      if (found == 0) begin
        fail($sformatf("no header write of block %h reached header line %h", addr, rewrite_expected[addr]));
      end else if (header_code(rewrite_expected[addr], nibble) != 4'(reads[id].code)) begin
        fail($sformatf("header line %h holds code %0d for block %h, committed with code %0d",
                       rewrite_expected[addr], header_code(rewrite_expected[addr], nibble), addr, reads[id].code));
      end
      if (rewrite_old.exists(addr) && header_code(rewrite_old[addr], nibble) != 0) begin
        fail($sformatf("header line %h of the old mapping holds code %0d for block %h, invalidated after %s",
                       rewrite_old[addr], header_code(rewrite_old[addr], nibble), addr, change));
      end

      // two header lines now describe the block, and memory is read through the one its own
      // invalidation gave, so a code sent to the other leaves check_memory with data under header 0
      if (reads[id].committed && reads[id].overwrite_edge < 0) begin
        blocks[addr].hdr = header_code(rewrite_expected[addr], nibble);
      end
    end
    rewrite_expected.delete();
    rewrite_old.delete();
  endfunction

  // blocks of one header line before and after HEADER_BASE is rewritten, first while the line's
  // tracker entry is live with its reads held, then once only its buffered record is left
  task automatic descriptor_rewrite();
    bit [38:0] old_header;
    bit [35:0] late;
    int first_write;
    int start;
    int id;

    apb_write(WRITEOUT_AGE, 32'd30000);

    // live tracker entry
    apb_write(RETIRE_TIME, 32'd255);
    l2_latency_min = 1500;
    l2_latency_max = 1500;
    first_write = header_log.size();
    start = edge_count;
    old_header = surfaces[0].header_base;
    for (int n = 0; n < 4; n++) begin
      rewrite_invalidate(0, block_at(0, 1, n), 0, old_header);
    end
    wait_queues(1000);
    for (int n = 0; n < 4; n++) begin
      wait_read(block_at(0, 1, n), start, id);
    end
    rewrite_header(0, 39'h5a_1234_5670);
    late = block_at(0, 1, 57);
    start = edge_count;
    rewrite_invalidate(0, late, 1, old_header);
    wait_queues(1000);
    wait_committed(late, start, 4000);
    cycles(300);
    wait_flush();
    check_rewrite_lines(first_write);

    // buffered record only
    apb_write(RETIRE_TIME, 32'd0);
    l2_latency_min = 20;
    l2_latency_max = 20;
    first_write = header_log.size();
    start = edge_count;
    old_header = surfaces[1].header_base;
    for (int n = 0; n < 4; n++) begin
      rewrite_invalidate(1, block_at(1, 2, n), 0, old_header);
    end
    wait_queues(1000);
    for (int n = 0; n < 4; n++) begin
      wait_committed(block_at(1, 2, n), start, 1000);
    end
    cycles(100);
    for (int n = 0; n < 4; n++) begin
      check_held(block_at(1, 2, n));
    end
    rewrite_header(1, 39'h01_fedc_ba90);
    late = block_at(1, 2, 40);
    start = edge_count;
    rewrite_invalidate(1, late, 1, old_header);
    wait_queues(1000);
    wait_committed(late, start, 2000);
    cycles(100);
    wait_flush();
    check_rewrite_lines(first_write);
  endtask

  // two descriptors over the same blocks

  // an invalidation is queued 4 edges after its acceptance, popped at the next edge and looked up 4 edges
  // after the pop. A lookup with nothing to wait for is answered one edge later, and its read is taken 3 edges
  // after that, through the dispatch register, the block table and the l2_req port register.
  localparam int LOOKUP_EDGES = 4 + 1 + 4;
  localparam int READ_EDGES = LOOKUP_EDGES + 1 + 3;

  // the specification gives a merge's least time only, so the retire bounds below allow a merge this
  // many cycles slower than five
  localparam int MERGE_SLACK = 16;

  bit [38:0] repeat_line [bit [35:0]];
  int repeat_edge [bit [35:0]];

  task automatic switch_descriptor(int from, int to);
    disable_descriptor(from);
    apb_write(12'h100 + 12'h20 * 12'(to), 32'd1);
  endtask

  // same block again through the other descriptor
  task automatic repeat_invalidate(int slot, bit [35:0] addr, bit pending);
    string state;
    bit reached;
    int id;

    invalidate(3'(slot), addr);
    wait_queues(1000);
    id = latest_read(addr);
    if (pending) begin
      state = "committed with its header pending";
      reached = id >= 0 && reads[id].committed && reads[id].header_edge < 0;
    end else begin
      state = "in flight";
      reached = id >= 0 && reads[id].returned < 8;
    end
    if (!reached) begin
      fail($sformatf("block %h was not %s when it was invalidated again at edge %0d", addr, state, edge_count));
    end
    repeat_line[addr] = header_line_of(slot, addr);
    repeat_edge[addr] = edge_count;
  endtask

  // repeats dropped and counted
  task automatic check_repeats(string change, ref bit [31:0] duplicates);
    bit [31:0] count;
    bit [35:0] addr;
    bit [3:0] code;
    int id;

    apb_read(DUPLICATES, count);
    if (count - duplicates != 32'(repeat_edge.size())) begin
      fail($sformatf("DUPLICATES rose by %0d over %s, expected %0d for the repeated invalidations",
                     count - duplicates, change, repeat_edge.size()));
    end
    duplicates = count;
    foreach (repeat_edge[a]) begin
      addr = a;
      id = latest_read(addr);
      if (id >= 0 && reads[id].accept_edge > repeat_edge[a]) begin
        fail($sformatf("block %h, invalidated again at edge %0d after %s, was read again at edge %0d",
                       addr, repeat_edge[a], change, reads[id].accept_edge));
      end
      code = header_code(repeat_line[a], int'(addr[5:0]));
      if (code != 0) begin
        fail($sformatf("header line %h holds code %0d for block %h, whose invalidation through that line's descriptor at edge %0d must be dropped",
                       repeat_line[a], code, addr, repeat_edge[a]));
      end
    end
    repeat_line.delete();
    repeat_edge.delete();
  endtask

  // descriptors 2 and 3 map the same blocks to different header lines and are enabled in turn, and
  // a late block of a pending line comes in through the other one, first while the line's tracker
  // entry is live with its reads held, then once only its buffered record is left. In both phases a
  // block of the line is also invalidated again through the other descriptor.
  task automatic descriptor_switch();
    string change;
    bit [38:0] first_header;
    bit [38:0] old_line;
    bit [35:0] addr;
    bit [35:0] late;
    bit [35:0] snooped;
    bit [31:0] duplicates;
    bit [31:0] cancelled;
    bit [31:0] count;
    bit [63:0] mask;
    bit [3:0] code;
    bit live;
    int first_write;
    int start;
    int accepted;
    int id;
    int last_commit;
    int record_bound;
    int stale_bound;
    int write;

    apb_write(WRITEOUT_AGE, 32'd30000);
    setup_surface(2, 30'h04cd_b708, 4, 39'h59_ab68_ceb1);
    setup_surface(3, 30'h04cd_b708, 4, 39'h59_ab70_49cc, 0);
    apb_read(DUPLICATES, duplicates);
    apb_read(CANCELLED, cancelled);

    // live tracker entry
    change = "the switch to descriptor 3 with the line's entry live";
    apb_write(RETIRE_TIME, 32'd255);
    l2_latency_min = 800;
    l2_latency_max = 800;
    first_write = header_log.size();
    first_header = surfaces[2].header_base;
    start = edge_count;
    for (int n = 0; n < 4; n++) begin
      rewrite_invalidate(2, block_at(2, 1, n), 0, first_header);
    end
    wait_queues(1000);
    for (int n = 0; n < 4; n++) begin
      wait_read(block_at(2, 1, n), start, id);
    end
    l2_latency_min = 20;
    l2_latency_max = 20;
    switch_descriptor(2, 3);

    // snoop of a held block
    snooped = block_at(3, 1, 3);
    render_write(snooped);
    wait_landed();
    id = latest_read(snooped);
    if (id < 0 || reads[id].returned == 8) begin
      fail($sformatf("bench: the read of block %h returned before its snoop at edge %0d", snooped, blocks[snooped].last_snoop_edge));
    end

    // the cancelled block owes no header to either line
    rewrite_expected.delete(snooped);

    // repeat in flight, then the late block
    repeat_invalidate(3, block_at(3, 1, 1), 0);
    late = block_at(3, 1, 50);
    start = edge_count;
    rewrite_invalidate(3, late, 1, first_header);
    wait_queues(1000);
    live = 0;
    for (int n = 0; n < 4; n++) begin
      id = latest_read(block_at(2, 1, n));
      live |= id >= 0 && reads[id].returned < 8;
    end
    if (!live) begin
      fail($sformatf("bench: every read of line %h returned before block %h was accepted", late[35:6], late));
    end
    wait_late(late, start, 4000);
    wait_flush();
    check_rewrite_lines(first_write, change);
    check_repeats(change, duplicates);
    apb_read(CANCELLED, count);
    if (count - cancelled != 1) begin
      fail($sformatf("CANCELLED rose by %0d over %s, expected 1 for the snoop of block %h at edge %0d",
                     count - cancelled, change, snooped, blocks[snooped].last_snoop_edge));
    end
    for (int slot = 2; slot < 4; slot++) begin
      code = header_code(header_line_of(slot, snooped), int'(snooped[5:0]));
      if (code != 0) begin
        fail($sformatf("header line %h holds code %0d for block %h, cancelled by its snoop at edge %0d",
                       header_line_of(slot, snooped), code, snooped, blocks[snooped].last_snoop_edge));
      end
    end

    // buffered record only
    change = "the switch back to descriptor 2";
    apb_write(RETIRE_TIME, 32'd0);
    l2_latency_min = 400;
    l2_latency_max = 400;
    first_write = header_log.size();
    first_header = surfaces[3].header_base;
    old_line = header_line_of(3, block_at(3, 3, 0));
    start = edge_count;
    for (int n = 0; n < 4; n++) begin
      rewrite_invalidate(3, block_at(3, 3, n), 0, first_header);
    end
    wait_queues(1000);
    for (int n = 0; n < 4; n++) begin
      wait_read(block_at(3, 3, n), start, id);
    end
    l2_latency_min = 20;
    l2_latency_max = 20;
    switch_descriptor(3, 2);
    last_commit = -1;
    mask = '0;
    for (int n = 0; n < 4; n++) begin
      addr = block_at(3, 3, n);
      wait_late(addr, start, 1000);
      id = latest_read(addr);
      if (id >= 0 && reads[id].committed) begin
        last_commit = reads[id].commit_edge > last_commit ? reads[id].commit_edge : last_commit;
        mask[n] = reads[id].rows > 0;
      end
    end

    // the last commit report is received one edge after its commit and lets the entry retire 8 cycles
    // later with RETIRE_TIME 0. The retire's candidates, pick and snapshot and its merge then leave only
    // the line's record, so the late block is sent for a lookup no sooner than that.
    record_bound = last_commit + 1 + 8 + retire_time + 3 + 5 + MERGE_SLACK;
    if (edge_count > record_bound - LOOKUP_EDGES) begin
      fail($sformatf("bench: %s ended at edge %0d, too late for a lookup at the record bound, edge %0d",
                     change, edge_count, record_bound));
    end
    while (edge_count < record_bound - LOOKUP_EDGES) begin
      @(negedge clk);
    end
    for (int n = 0; n < 4; n++) begin
      check_held(block_at(3, 3, n));
    end
    late = block_at(2, 3, 41);
    rewrite_invalidate(2, late, 1, first_header);
    wait_queues(1000);
    accepted = edge_count;
    repeat_invalidate(2, block_at(2, 3, 2), 1);
    wait_late(late, accepted, 2000);
    id = latest_read(late);
    if (id >= 0 && !reads[id].committed) begin
      id = -1;
    end

    // a lookup that finds the line's entry still in the tracker waits for its retire. The one edge more
    // is the lookup's own when a merge reached its line at the edge before its decision.
    if (id >= 0 && reads[id].accept_edge > accepted + READ_EDGES + 1) begin
      fail($sformatf("block %h, invalidated at edge %0d, was read at edge %0d, so line %h still had its tracker entry after edge %0d",
                     late, accepted, reads[id].accept_edge, old_line, record_bound));
    end

    // the late entry may retire 9 edges after its commit, and its candidates, pick, snapshot and a merge
    // refused at the other surface's record mark that record stale. A stale line is picked
    // within 4 cycles, as an aged one is, and its send takes 4 more.
    if (id >= 0) begin
      stale_bound = reads[id].commit_edge + 1 + 8 + retire_time + 3 + 5 + MERGE_SLACK + 4 + 4;
      write = -1;
      while (write < 0 && edge_count <= stale_bound + 1) begin
        for (int w = first_write; w < header_log.size() && write < 0; w++) begin
          if (header_log[w].addr == old_line) begin
            write = w;
          end
        end
        if (write < 0) begin
          @(negedge clk);
        end
      end
      if (write < 0) begin
        fail($sformatf("header line %h was not written out by edge %0d, after block %h of its line committed through descriptor 2 at edge %0d",
                       old_line, stale_bound, late, reads[id].commit_edge));
      end else if (header_log[write].port_edge <= reads[id].commit_edge + 9 || header_log[write].mask != mask) begin
        fail($sformatf("header line %h written at edge %0d with mask %h, expected mask %h between edges %0d and %0d",
                       old_line, header_log[write].port_edge, header_log[write].mask, mask,
                       reads[id].commit_edge + 10, stale_bound));
      end
    end
    wait_flush();
    check_rewrite_lines(first_write, change);
    check_repeats(change, duplicates);
  endtask

  task automatic test_header_lines();
    pct_flat = 0;
    pct_4to1 = 50;
    pct_2to1 = 50;
    l2_in_order = 1;
    start_walker(2, 64);
    header_age();
    descriptor_rewrite();
    descriptor_switch();
    finish_run(0);
  endtask

  task automatic run_test(string name);
    apb_presetn <= 1'b0;
    rst_n <= 1'b0;
    cycles(24);
    apb_presetn <= 1'b1;
    cycles(4);
    rst_n <= 1'b1;
    cycles(100);
    case (name)
      "workload": test_workload();
      "scattered": test_scattered();
      "ordering": test_ordering();
      "commit_sweep": test_commit_sweep();
      "bank_snoops": test_bank_snoops();
      "flush_reset": test_flush_reset();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "descriptors": test_descriptors();
      "random": test_random();
      "streak": test_streak();
      "header_lines": test_header_lines();
      default: begin
        fail($sformatf("unknown test %s", name));
        finish_bench();
      end
    endcase
  endtask

  initial begin
    int value;

    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", value)) begin
      set_seed(value);
    end
    if ($value$plusargs("max_edges=%d", value)) begin
      max_edges = value;
    end
    initialize();
    $display("test %s, seed %0d, clock %0.3f ns, %0d lanes", test, seed, period_ns, LANES);
    check_reference();
    run_test(test);
  end

endmodule
