module beat_history
  import dcc_pkg::*;
(
  input                     clk,
  input  [32*LANES-1:0]     pixels,

  output [32*LANES-1:0]     above,
  output [31:0]             left_pixel,
  output [31:0]             above_left_pixel
);

  reg [32*LANES-1:0] previous;

  always @(posedge clk) begin
    previous <= pixels;
  end

  generate
    if (LANES == 8) begin : g_row
      assign above = previous;
      assign left_pixel = 32'd0;
      assign above_left_pixel = 32'd0;
    end else begin : g_half_row
      reg [127:0] previous_2;
      reg [31:0] previous_3;

      always @(posedge clk) begin
        previous_2 <= previous;
        previous_3 <= previous_2[127:96];
      end

      assign above = previous_2;
      assign left_pixel = previous[127:96];
      assign above_left_pixel = previous_3;
    end
  endgenerate

endmodule
