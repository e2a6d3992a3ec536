module delta_predictor
  import dcc_pkg::*;
(
  input                         clk,
  input                         rst,

  input                         load_valid,
  input  [$clog2(64/LANES)-1:0] load_beat,
  input                         load_last,
  input  [32*LANES-1:0]         load_pixels,

  // width masks by predictor and channel, bits [32p+8c+7:32p+8c]
  output reg                    masks_valid,
  output reg [95:0]             masks
);

  reg valid;
  reg last;
  reg [$clog2(64/LANES)-1:0] beat;

  always @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      masks_valid <= 1'b0;
    end else begin
      valid <= load_valid;
      masks_valid <= valid && last;
    end
  end

  reg [32*LANES-1:0] pixels;

  always @(posedge clk) begin
    beat <= load_beat;
    last <= load_last;
    pixels <= load_pixels;
  end

  wire [32*LANES-1:0] above;
  wire [31:0] left_pixel;
  wire [31:0] above_left_pixel;

  beat_history u_history (
    .clk(clk),
    .pixels(pixels),
    .above(above),
    .left_pixel(left_pixel),
    .above_left_pixel(above_left_pixel)
  );

  wire [32*LANES-1:0] left;
  wire [32*LANES-1:0] above_left;
  wire [31:0] block_anchor;
  wire [32*LANES-1:0] quad_anchor;
  wire first_row;
  wire [LANES-1:0] first_column;

  pixel_context u_context (
    .clk(clk),
    .beat(beat),
    .pixels(pixels[32*LANES-33:0]),
    .above(above[32*LANES-33:0]),
    .left_pixel(left_pixel),
    .above_left_pixel(above_left_pixel),
    .left(left),
    .above_left(above_left),
    .block_anchor(block_anchor),
    .quad_anchor(quad_anchor),
    .first_row(first_row),
    .first_column(first_column)
  );

  // residual masks of the three predictors
  wire [8*LANES-1:0] lane_masks [0:11];

  genvar i;
  genvar c;

  generate
    for (i = 0; i < LANES; i++) begin : g_lane
      wire interior = !first_column[i] && !first_row;

      for (c = 0; c < 4; c++) begin : g_channel
        wire [7:0] value = pixels[32*i+8*c+7:32*i+8*c];
        wire [7:0] anchor = block_anchor[8*c+7:8*c];
        wire [7:0] quad = quad_anchor[32*i+8*c+7:32*i+8*c];
        wire [7:0] up = above[32*i+8*c+7:32*i+8*c];
        wire [7:0] up_left = above_left[32*i+8*c+7:32*i+8*c];
        wire [7:0] side = left[32*i+8*c+7:32*i+8*c];

        wire [7:0] gradient_base = first_column[i] ? (first_row ? anchor : up) : side;
        wire [7:0] gradient_up = interior ? up : 8'd0;
        wire [7:0] gradient_corner = interior ? up_left : 8'd0;

        wire [7:0] residual_anchor = value - anchor;
        wire [7:0] residual_quad = value - quad;
        wire [7:0] residual_gradient = value - gradient_base - gradient_up + gradient_corner;

        residual_width u_width_anchor (
          .residual(residual_anchor),
          .mask(lane_masks[c][8*i+7:8*i])
        );

        residual_width u_width_quad (
          .residual(residual_quad),
          .mask(lane_masks[4+c][8*i+7:8*i])
        );

        residual_width u_width_gradient (
          .residual(residual_gradient),
          .mask(lane_masks[8+c][8*i+7:8*i])
        );
      end
    end
  endgenerate

  // running OR over the lanes and beats of the block
  wire [95:0] beat_masks;

  genvar m;
  genvar k;

  generate
    for (m = 0; m < 12; m++) begin : g_mask
      for (k = 0; k < 8; k++) begin : g_bit
        wire [LANES-1:0] lane_bits;

        for (i = 0; i < LANES; i++) begin : g_lane_bit
          assign lane_bits[i] = lane_masks[m][8*i+k];
        end

        assign beat_masks[8*m+k] = |lane_bits;
      end
    end
  endgenerate

  always @(posedge clk) begin
    masks <= ((beat == 0) ? 96'd0 : masks) | beat_masks;
  end

endmodule
