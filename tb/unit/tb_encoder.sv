module tb_encoder;
  import dcc_pkg::*;

  localparam int BEATS = 64 / LANES;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg in_valid = 1'b0;
  reg [32*LANES-1:0] in_pixels = '0;
  reg in_last = 1'b0;
  reg pk_ready = 1'b0;
  wire in_ready;
  wire sel_valid;
  wire sel_skip;
  wire sel_ratio;
  wire pk_valid;
  wire [255:0] pk_row;
  wire [1:0] pk_row_index;
  wire pk_last;

  encoder dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_pixels(in_pixels),
    .in_last(in_last),
    .sel_valid(sel_valid),
    .sel_skip(sel_skip),
    .sel_ratio(sel_ratio),
    .pk_valid(pk_valid),
    .pk_row(pk_row),
    .pk_row_index(pk_row_index),
    .pk_last(pk_last),
    .pk_ready(pk_ready)
  );

  always #5 clk = ~clk;

  // reference encoder
  function automatic bit [7:0] sample(input bit [2047:0] block, input int x, input int y, input int c);
    return block[32*(8*y+x)+8*c +: 8];
  endfunction

  function automatic bit [7:0] prediction(input bit [2047:0] block, input int p, input int x, input int y, input int c);
    if (p == 0) return sample(block, 0, 0, c);
    if (p == 1) return sample(block, 4*(x/4), 4*(y/4), c);
    if (x > 0 && y > 0) return sample(block, x-1, y, c) + sample(block, x, y-1, c) - sample(block, x-1, y-1, c);
    if (x > 0) return sample(block, x-1, y, c);
    if (y > 0) return sample(block, x, y-1, c);
    return sample(block, 0, 0, c);
  endfunction

  function automatic int width_of(input bit [7:0] residual);
    int r;
    r = $signed(residual);
    if (r == 0) return 0;
    for (int n = 1; n <= 8; n++) begin
      if (r >= -(1 << (n-1)) && r <= (1 << (n-1)) - 1) return n;
    end
    return 99;
  endfunction

  typedef struct {
    bit skip;
    bit ratio;
    int predictor;
    int size;
    int sum;
    bit [1023:0] stream;
  } result_t;

  function automatic result_t reference(input bit [2047:0] block);
    result_t result;
    int width [3][4];
    int size [3];
    int sum [3];
    int best;
    int k;
    for (int p = 0; p < 3; p++) begin
      sum[p] = 0;
      for (int c = 0; c < 4; c++) begin
        width[p][c] = 0;
        for (int y = 0; y < 8; y++) begin
          for (int x = 0; x < 8; x++) begin
            bit [7:0] r;
            r = sample(block, x, y, c) - prediction(block, p, x, y, c);
            if (width_of(r) > width[p][c]) width[p][c] = width_of(r);
          end
        end
        sum[p] += width[p][c];
      end
      size[p] = 18 + ((p == 1) ? 128 : 32) + 64 * sum[p];
    end
    best = 0;
    if (size[1] < size[best]) best = 1;
    if (size[2] < size[best]) best = 2;
    result.predictor = best;
    result.size = size[best];
    result.sum = sum[best];
    result.skip = size[best] > 1024;
    result.ratio = size[best] <= 512;
    result.stream = '0;
    k = 0;
    for (int i = 0; i < 2; i++) result.stream[k++] = best[i];
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) result.stream[k++] = width[best][c][i];
    end
    for (int q = 0; q < ((best == 1) ? 4 : 1); q++) begin
      for (int c = 0; c < 4; c++) begin
        bit [7:0] v;
        v = sample(block, 4*(q%2), 4*(q/2), c);
        for (int i = 0; i < 8; i++) result.stream[k++] = v[i];
      end
    end
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        for (int c = 0; c < 4; c++) begin
          bit [7:0] r;
          r = sample(block, x, y, c) - prediction(block, best, x, y, c);
          for (int i = 0; i < width[best][c]; i++) begin
            if (k < 1024) result.stream[k] = r[i];
            k++;
          end
        end
      end
    end
    if (k != size[best]) $error("reference size %0d, stream %0d", size[best], k);
    return result;
  endfunction

  // block generators
  function automatic bit [2047:0] set_sample(input bit [2047:0] block, input int x, input int y, input int c, input bit [7:0] v);
    block[32*(8*y+x)+8*c +: 8] = v;
    return block;
  endfunction

  function automatic bit [7:0] noise(input int w);
    int r;
    if (w == 0) return 8'd0;
    r = $urandom_range((1 << w) - 1) - (1 << (w-1));
    return r[7:0];
  endfunction

  // each channel of each pixel: base plus noise of exactly the given widths, one extreme per channel
  function automatic bit [2047:0] anchored(input bit [31:0] base, input int w [4], input bit quads);
    bit [2047:0] block;
    bit [31:0] quad_base [4];
    for (int q = 0; q < 4; q++) quad_base[q] = quads ? $urandom : base;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        int q;
        q = (x/4) + 2*(y/4);
        for (int c = 0; c < 4; c++) begin
          bit [7:0] v;
          v = quad_base[q][8*c +: 8];
          if ((x % 4 != 0) || (y % 4 != 0)) v = v + noise(w[c]);
          block = set_sample(block, x, y, c, v);
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (w[c] > 0) begin
        int x;
        int y;
        bit [7:0] v;
        x = 1 + $urandom_range(2);
        y = 1 + $urandom_range(2);
        v = quad_base[0][8*c +: 8] - (1 << (w[c]-1));
        block = set_sample(block, x, y, c, v);
      end
    end
    return block;
  endfunction

  function automatic bit [2047:0] ramp(input bit [31:0] base, input bit [31:0] step_x, input bit [31:0] step_y, input int w);
    bit [2047:0] block;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        for (int c = 0; c < 4; c++) begin
          block = set_sample(block, x, y, c, base[8*c +: 8] + x * step_x[8*c +: 8] + y * step_y[8*c +: 8] + noise(w));
        end
      end
    end
    return block;
  endfunction

  function automatic bit [2047:0] random_block();
    bit [2047:0] block;
    for (int i = 0; i < 64; i++) block[32*i +: 32] = $urandom;
    return block;
  endfunction

  function automatic void widths_for_sum(input int sum, output int w [4]);
    for (int c = 0; c < 4; c++) w[c] = 0;
    while (sum > 0) begin
      int c;
      c = $urandom_range(3);
      if (w[c] < 8) begin
        w[c]++;
        sum--;
      end
    end
  endfunction

  bit [2047:0] blocks [$];
  string kinds [$];

  task automatic add(input bit [2047:0] block, input string kind);
    blocks.push_back(block);
    kinds.push_back(kind);
  endtask

  task automatic add_structured();
    int w [4];
    add('0, "zero");
    add({64{32'h80402010}}, "constant");
    add(ramp($urandom, 32'h01020304, 32'h05060708, 0), "ramp");
    add(ramp($urandom, 32'hfdfeff01, 32'h00000000, 0), "ramp_x");
    add(ramp($urandom, 32'h00000000, 32'h7f80c040, 0), "ramp_y_wide");
    for (int n = 0; n <= 3; n++) add(ramp($urandom, 32'h0b0d1113, 32'hf9f7f5f3, n), $sformatf("ramp_noise_%0d", n));
    add(ramp($urandom, 32'h00000101, 32'h00000001, 0), "ramp_gentle");
    add(ramp($urandom, 32'h00001e3c, 32'h00000000, 0), "ramp_steep");
    add(ramp($urandom, 32'h01010101, 32'hff00ff01, 1), "ramp_gentle_noise");
    widths_for_sum(0, w);
    add(anchored($urandom, w, 1'b1), "quad_constant");
    for (int s = 0; s <= 16; s++) begin
      widths_for_sum(s, w);
      add(anchored($urandom, w, 1'b0), $sformatf("anchor_sum_%0d", s));
    end
    for (int s = 0; s <= 14; s++) begin
      widths_for_sum(s, w);
      add(anchored($urandom, w, 1'b1), $sformatf("quad_sum_%0d", s));
    end
    w = '{8, 0, 0, 0};
    add(anchored(32'h0, w, 1'b0), "width_8");
    begin
      bit [2047:0] block;
      block = '0;
      block = set_sample(block, 7, 7, 3, 8'h80);
      add(block, "single_minus_128");
      block = set_sample('0, 5, 2, 1, 8'h7f);
      add(block, "single_127");
    end
    add(random_block(), "noise");
    for (int n = 0; n < 6; n++) begin
      widths_for_sum(15, w);
      add(anchored($urandom, w, 1'b0), "anchor_sum_15_run");
    end
    for (int n = 0; n < 6; n++) begin
      widths_for_sum(13, w);
      add(anchored($urandom, w, 1'b1), "quad_sum_13_run");
    end
  endtask

  task automatic add_random(input int count);
    int w [4];
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(5))
        0: add(random_block(), "noise");
        1: begin
          widths_for_sum($urandom_range(18), w);
          add(anchored($urandom, w, 1'b1), "random_quad");
        end
        2: add(ramp($urandom, $urandom & 32'h03030303, $urandom & 32'h03030303, $urandom_range(1)), "random_ramp");
        default: begin
          widths_for_sum($urandom_range(18), w);
          add(anchored($urandom, w, 1'b0), "random_anchor");
        end
      endcase
    end
  endtask

  // driver
  int cycle = 0;
  int errors = 0;
  int sent = 0;
  int beat = 0;
  int gap = 0;
  int gap_max = 3;
  int ready_percent = 60;
  int queue_blocks = 2;
  int drain_percent = 50;
  int occupied = 0;
  int reserved = 0;
  bit sending = 1'b0;
  int accept_cycle [$];
  int last_cycle [$];

  always @(negedge clk) begin
    cycle++;
    if (occupied > 0 && $urandom_range(99) < drain_percent) occupied--;
    pk_ready = (queue_blocks - occupied >= reserved) && ($urandom_range(99) < ready_percent);
    if (rst) begin
      in_valid = 1'b0;
    end else if (sending) begin
      in_pixels = blocks[sent][32*LANES*beat +: 32*LANES];
      in_last = (beat == BEATS - 1);
      in_valid = 1'b1;
      if (in_last) begin
        last_cycle.push_back(cycle);
        sending = 1'b0;
        sent++;
        gap = $urandom_range(gap_max);
      end
      beat++;
    end else if (gap > 0) begin
      in_valid = 1'b0;
      gap--;
    end else if (sent < blocks.size()) begin
      in_pixels = blocks[sent][32*LANES-1:0];
      in_last = 1'b0;
      in_valid = 1'b1;
      if (in_ready) begin
        accept_cycle.push_back(cycle);
        sending = 1'b1;
        beat = 1;
      end
    end else begin
      in_valid = 1'b0;
    end
  end

  // checker
  result_t expected [$];
  bit [255:0] expected_rows [$];
  bit expected_last [$];
  int select_latency [$];
  int row_latency [$];
  int pending_last [$];
  int checked = 0;
  int rows_checked = 0;
  int skipped = 0;
  int quarter = 0;
  int half = 0;
  int predictor_count [3] = '{0, 0, 0};
  int outcome_count [3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};
  int largest = 0;
  int next_index = 0;
  bit in_block = 1'b0;
  int decided = 0;
  int refused = 0;
  int overlapped = 0;
  int back_to_back = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if (in_valid && !sending && !in_ready) refused++;
      if (dut.accept && dut.drain_valid && (dut.fill_copy == dut.drain_copy)) overlapped++;
      if (dut.u_bit_packer.start && dut.u_bit_packer.k1_last) back_to_back++;
    end
  end

  function automatic void report_error(input string text);
    errors++;
    if (errors <= 20) $error("cycle %0d: %s", cycle, text);
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      if ($isunknown({in_ready, sel_valid, pk_valid, pk_last, pk_row_index})) report_error("control output unknown");
      if (sel_valid && $isunknown({sel_skip, sel_ratio})) report_error("decision unknown");
      if (pk_valid && $isunknown(pk_row)) report_error("row unknown");
      if (sel_valid) begin
        result_t e;
        if (decided >= blocks.size()) begin
          report_error("decision without a block");
        end else begin
          e = reference(blocks[decided]);
          select_latency.push_back(cycle - last_cycle[decided]);
          if (sel_skip !== e.skip || (!e.skip && sel_ratio !== e.ratio)) begin
            report_error($sformatf("block %0d (%s): decision skip %0b ratio %0b, expected %0b %0b (size %0d)", decided, kinds[decided], sel_skip, sel_ratio, e.skip, e.ratio, e.size));
          end
          if (e.skip) begin
            skipped++;
          end else begin
            int rows;
            rows = e.ratio ? 2 : 4;
            if (e.ratio) quarter++;
            else half++;
            predictor_count[e.predictor]++;
            outcome_count[e.predictor][e.ratio]++;
            if (e.size > largest) largest = e.size;
            for (int r = 0; r < rows; r++) begin
              expected_rows.push_back(e.stream[256*r +: 256]);
              expected_last.push_back(r == rows - 1);
            end
            pending_last.push_back(last_cycle[decided]);
            reserved++;
          end
          decided++;
        end
        checked++;
      end
      if (in_block && !pk_valid) report_error("rows of a block not on consecutive cycles");
      if (pk_valid) begin
        if (expected_rows.size() == 0) begin
          report_error("row without a decision");
        end else begin
          bit [255:0] want;
          bit want_last;
          want = expected_rows.pop_front();
          want_last = expected_last.pop_front();
          if (pk_row_index != next_index) report_error($sformatf("row index %0d, expected %0d", pk_row_index, next_index));
          if (pk_last !== want_last) report_error($sformatf("last %0b, expected %0b", pk_last, want_last));
          if (pk_row !== want) report_error($sformatf("row %0d data\n  got  %h\n  want %h", next_index, pk_row, want));
          if (next_index == 0) begin
            row_latency.push_back(cycle - pending_last.pop_front());
            reserved--;
            occupied++;
            if (occupied > queue_blocks) report_error("output queue overflow");
          end
          next_index = want_last ? 0 : next_index + 1;
          in_block = !want_last;
          rows_checked++;
        end
      end
    end
  end

  function automatic void latency_range(input string name, input int values [$]);
    int low;
    int high;
    if (values.size() == 0) return;
    low = values[0];
    high = values[0];
    foreach (values[i]) begin
      if (values[i] < low) low = values[i];
      if (values[i] > high) high = values[i];
    end
    $display("FIGURE %s_min %0d", name, low);
    $display("FIGURE %s_max %0d", name, high);
  endfunction

  task automatic drain();
    int idle;
    idle = 0;
    while (sent < blocks.size() || decided < blocks.size() || expected_rows.size() != 0) begin
      @(negedge clk);
      idle++;
      if (idle > 200000) begin
        report_error("timeout");
        return;
      end
    end
    repeat (30) @(negedge clk);
  endtask

  int random_count = 300;
  int steady_count = 200;

  initial begin
    void'($value$plusargs("random=%d", random_count));
    void'($value$plusargs("steady=%d", steady_count));
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // structured and random blocks, random gaps and queue space
    add_structured();
    add_random(random_count);
    gap_max = 3;
    ready_percent = 60;
    queue_blocks = 2;
    drain_percent = 50;
    drain();

    // long stalls of the output queue
    add_structured();
    add_random(random_count / 4);
    gap_max = 0;
    ready_percent = 100;
    queue_blocks = 2;
    drain_percent = 2;
    drain();

    // steady state with the output queue always free
    begin
      int first;
      int start_index;
      int rate_ok;
      start_index = accept_cycle.size();
      select_latency.delete();
      row_latency.delete();
      add_structured();
      add_random(steady_count);
      gap_max = 0;
      ready_percent = 100;
      queue_blocks = 16;
      drain_percent = 100;
      drain();
      first = accept_cycle[start_index + 4];
      rate_ok = 1;
      for (int i = start_index + 5; i < accept_cycle.size(); i++) begin
        if (accept_cycle[i] - accept_cycle[i-1] != BEATS) begin
          rate_ok = 0;
          report_error($sformatf("block %0d accepted %0d cycles after the previous one", i, accept_cycle[i] - accept_cycle[i-1]));
        end
      end
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE cycles_per_block %0.2f", real'(accept_cycle[accept_cycle.size()-1] - first) / real'(accept_cycle.size() - 1 - start_index - 4));
    end

    latency_range("select_latency", select_latency);
    latency_range("row_latency", row_latency);
    $display("predictor 0: %0d at 2:1, %0d at 4:1; predictor 1: %0d, %0d; predictor 2: %0d, %0d",
      outcome_count[0][0], outcome_count[0][1], outcome_count[1][0], outcome_count[1][1], outcome_count[2][0], outcome_count[2][1]);
    $display("blocks %0d, decisions %0d, rows %0d, skipped %0d, 4:1 %0d, 2:1 %0d, predictors %0d/%0d/%0d, largest size %0d",
      blocks.size(), checked, rows_checked, skipped, quarter, half, predictor_count[0], predictor_count[1], predictor_count[2], largest);
    for (int p = 0; p < 3; p++) begin
      for (int q = 0; q < 2; q++) begin
        if (outcome_count[p][q] == 0) report_error($sformatf("no block encoded with predictor %0d at %s", p, q ? "4:1" : "2:1"));
      end
    end
    if (skipped == 0) report_error("no block skipped");
    $display("refused first beats %0d, fill beats into a copy being read %0d, passes started back to back %0d", refused, overlapped, back_to_back);
    if (refused == 0 || overlapped == 0 || back_to_back == 0) report_error("a case of the copy hand-over was not reached");
    if (largest != 1010) report_error($sformatf("largest encoded size %0d, not 1010", largest));
    if (errors != 0) begin
      $error("FAIL: %0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
