module block_copy
  import dcc_pkg::*;
(
  input                     clk,
  input                     scan_en,
  input                     shift,
  input  [32*LANES-1:0]     pixels,

  output [32*LANES-1:0]     oldest,
  output [63:0]             lower_anchors
);

  localparam int BEATS = 64 / LANES;

  wire gclk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  reg [32*LANES-1:0] entry [0:BEATS-1];

  always @(posedge gclk) begin
    for (int k = 0; k < BEATS - 1; k++) begin
      entry[k] <= entry[k+1];
    end
    entry[BEATS-1] <= pixels;
  end

  assign oldest = entry[0];

  // the second pass reads the quad anchors of row 4 three shifts after it starts
  generate
    if (LANES == 8) begin : g_row
      assign lower_anchors = {entry[1][159:128], entry[1][31:0]};
    end else begin : g_half_row
      assign lower_anchors = {entry[6][31:0], entry[5][31:0]};
    end
  endgenerate

endmodule
