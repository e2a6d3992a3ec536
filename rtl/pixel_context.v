module pixel_context
  import dcc_pkg::*;
(
  input                         clk,
  input  [$clog2(64/LANES)-1:0] beat,
  input  [32*LANES-33:0]        pixels,
  input  [32*LANES-33:0]        above,
  input  [31:0]                 left_pixel,
  input  [31:0]                 above_left_pixel,

  output [32*LANES-1:0]         left,
  output [32*LANES-1:0]         above_left,
  output [31:0]                 block_anchor,
  output [32*LANES-1:0]         quad_anchor,
  output                        first_row,
  output [LANES-1:0]            first_column
);

  wire [2:0] row;
  wire half;

  generate
    if (LANES == 8) begin : g_row
      assign row = beat;
      assign half = 1'b0;
    end else begin : g_half_row
      assign row = beat[3:1];
      assign half = beat[0];
    end
  endgenerate

  assign first_row = (row == 3'd0);

  wire quad_row = (row[1:0] == 2'd0);

  // block anchor
  reg [31:0] block_anchor_q;

  always @(posedge clk) begin
    if (beat == 0) begin
      block_anchor_q <= pixels[31:0];
    end
  end

  assign block_anchor = (beat == 0) ? pixels[31:0] : block_anchor_q;

  // quad anchors of the left and right half
  reg [31:0] quad_left_q;
  reg [31:0] quad_right_q;
  wire [31:0] quad_left;
  wire [31:0] quad_right;

  generate
    if (LANES == 8) begin : g_quad_row
      always @(posedge clk) begin
        if (quad_row) begin
          quad_left_q <= pixels[31:0];
          quad_right_q <= pixels[159:128];
        end
      end

      assign quad_left = quad_row ? pixels[31:0] : quad_left_q;
      assign quad_right = quad_row ? pixels[159:128] : quad_right_q;
    end else begin : g_quad_half
      always @(posedge clk) begin
        if (quad_row && !half) begin
          quad_left_q <= pixels[31:0];
        end
        if (quad_row && half) begin
          quad_right_q <= pixels[31:0];
        end
      end

      assign quad_left = (quad_row && !half) ? pixels[31:0] : quad_left_q;
      assign quad_right = (quad_row && half) ? pixels[31:0] : quad_right_q;
    end
  endgenerate

  // neighbours and anchors per lane
  genvar i;

  generate
    for (i = 0; i < LANES; i++) begin : g_lane
      localparam bit RIGHT_LANE = (LANES == 8) && (i >= 4);

      if (i == 0) begin : g_edge
        assign left[31:0] = left_pixel;
        assign above_left[31:0] = above_left_pixel;
        assign first_column[0] = !half;
      end else begin : g_inner
        assign left[32*i+31:32*i] = pixels[32*i-1:32*i-32];
        assign above_left[32*i+31:32*i] = above[32*i-1:32*i-32];
        assign first_column[i] = 1'b0;
      end

      if (RIGHT_LANE) begin : g_right
        assign quad_anchor[32*i+31:32*i] = quad_right;
      end else begin : g_left
        assign quad_anchor[32*i+31:32*i] = half ? quad_right : quad_left;
      end
    end
  endgenerate

endmodule
