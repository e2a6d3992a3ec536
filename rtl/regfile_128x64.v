module regfile_128x64 (
  input         clk,
  input         scan_en,
  input         wen,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input         ren,
  input  [6:0]  raddr,
  output [63:0] rdata
);

  wire wclk;
  wire rclk;

  clock_gate u_cg_write (
    .clk(clk),
    .enable(wen),
    .test_enable(scan_en),
    .gclk(wclk)
  );

  clock_gate u_cg_read (
    .clk(clk),
    .enable(ren),
    .test_enable(scan_en),
    .gclk(rclk)
  );

  fakeregfile_128x64 u_mem (
    .wclk(wclk),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .rclk(rclk),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule
