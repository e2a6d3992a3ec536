module reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst
);

  reg stage1_n;
  reg stage2_n;

  // the only asynchronous-reset flip-flops of the design, outside the chains
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // scan shift holds every domain out of reset
  assign rst = ~(stage2_n | scan_mode);

endmodule
