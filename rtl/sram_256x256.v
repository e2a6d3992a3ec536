module sram_256x256 (
  input          clk,
  input          scan_en,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [255:0] wdata,
  output [255:0] rdata
);

  wire gclk;

  clock_gate u_cg (
    .clk(clk),
    .enable(ce),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  fakeram7_256x256 u_mem (
    .clk(gclk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
