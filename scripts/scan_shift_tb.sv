module scan_shift_tb;

  `include "chains.svh"
  `include "gatesim_dut.svh"

  // Each chain gets its own pseudo-random stream, so that a chain that is one
  // stage short or long, or joined to another, compares wrong on about half
  // of its bits. The stream runs twice the longest chain, so everything
  // loaded into a chain is also unloaded.
  localparam int CYCLES = 2 * LONGEST + 16;

  bit stream [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  always #5ns clk = ~clk;
  always #5ns apb_pclk = ~apb_pclk;

  initial begin
    bit [31:0] state;
    bit expected;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        stream[chain][cycle] = state[0];
      end
    end

    // shift mode, both domains out of reset
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
    end

    // scan_out is sampled at each falling edge and scan_in changed after it,
    // so the bit driven before rising edge n shows after edge n + LENGTH - 1
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = stream[chain][cycle - LENGTH[chain]] ^ INVERTS[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            if (unknown[chain]++ == 0) begin
              $display("FAIL chain %0d: scan_out[%0d] is %b in cycle %0d", chain, chain, scan_out[chain], cycle);
            end
          end else if (scan_out[chain] !== expected) begin
            if (wrong[chain]++ == 0) begin
              $display("FAIL chain %0d: scan_out[%0d] is %b in cycle %0d, %b expected", chain, chain,
                       scan_out[chain], cycle, expected);
            end
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown", chain, LENGTH[chain],
               compared[chain], wrong[chain], unknown[chain]);
      failed += wrong[chain] + unknown[chain] > 0;
    end
    $display("scan shift: %0d chains, %0d cycles, %0d chains failed", CHAINS, CYCLES, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
