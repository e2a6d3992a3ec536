module reset_x_tb;

  `include "gatesim_dut.svh"

  // The specification sets no least reset length. Both resets are held for
  // 30 ns, which is 42 edges of clk and 3 of apb_pclk.
  localparam realtime RESET = 30ns;
  localparam int CYCLES_AFTER = 400;

  logic released = 1'b0;
  int at_start = 0;
  int unknown = 0;
  bit reported [string];

  always #0.355ns clk = ~clk;
  always #5ns apb_pclk = ~apb_pclk;

  task automatic check(string name, logic [3:0] value, int width = 1);
    string bits;

    if (!released) begin
      at_start += $isunknown(value);
    end else if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      unknown++;
      for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
        bits = {bits, $sformatf("%b", value[bit_index])};
      end
      $display("FAIL %s is %s at %0d ps, %0d ps after release", name, bits, int'($realtime / 1ps),
               int'(($realtime - RESET) / 1ps));
    end
  endtask

  // Control outputs of interface.rst. Payloads (data, address, slot, beat,
  // last, mask, slice), apb_prdata while no read completes and scan_out in
  // func mode have no meaning and are left out.
`ifdef WALKER
  task automatic core_outputs();
    check("l2_req_valid", l2_req_valid);
    for (int k = 0; k < 4; k++) begin
      check($sformatf("l2_ret%0d_ready", k), l2_ret_ready[k]);
      check($sformatf("wc_blk%0d_valid", k), wc_blk_valid[k]);
    end
    check("wc_hdr_valid", wc_hdr_valid);
    check("rb_snoop_hit", rb_snoop_hit);
    check("rb_snoop_hdr", rb_snoop_hdr, 4);
    check("rb_inv_ready", rb_inv_ready);
  endtask

  task automatic apb_outputs();
    check("apb_pready", apb_pready);
    check("apb_pslverr", apb_pslverr);
  endtask
`else
  task automatic core_outputs();
    check("slot_free_valid", slot_free_valid);
    check("rpt_valid", rpt_valid);
    for (int k = 0; k < 3; k++) begin
      check($sformatf("rd_out_valid[%0d]", k), rd_out_valid[k]);
      check($sformatf("cr_out[%0d]", k), cr_out[k]);
    end
    for (int k = 0; k < 4; k++) begin
      check($sformatf("wr_out_valid[%0d]", k), wr_out_valid[k]);
    end
  endtask

  task automatic apb_outputs();
  endtask
`endif

  always @(negedge clk) begin
    if (released) begin
      core_outputs();
    end
  end

  always @(negedge apb_pclk) begin
    if (released) begin
      apb_outputs();
    end
  end

  initial begin
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // the outputs must start unknown, or the run shows nothing
    #0.1ns;
    core_outputs();
    apb_outputs();
    $display("reset x: %0d control outputs unknown before the first clock edge", at_start);
    if (at_start == 0) begin
      $display("FAIL no control output is unknown before the first clock edge");
      $fatal(1, "reset x failed");
    end

    #(RESET - 0.1ns);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    released = 1'b1;

    repeat (CYCLES_AFTER) @(posedge clk);
    $display("reset x: %0d cycles of clk after release, %0d control outputs unknown", CYCLES_AFTER, unknown);
    if (unknown > 0) begin
      $fatal(1, "reset x failed");
    end
    $finish;
  end

endmodule
