module encoder
  import dcc_pkg::*;
(
  input                     clk,
  input                     rst,
  input                     scan_en,

  input                     in_valid,
  output                    in_ready,
  input  [32*LANES-1:0]     in_pixels,
  input                     in_last,

  output                    sel_valid,
  output                    sel_skip,
  output                    sel_ratio,

  output                    pk_valid,
  output [255:0]            pk_row,
  output [1:0]              pk_row_index,
  output                    pk_last,
  input                     pk_ready
);

  localparam int BEAT_BITS = $clog2(64 / LANES);

  // first pass intake
  reg [BEAT_BITS-1:0] fill_beat;
  reg fill_copy;
  reg [1:0] filled;
  wire [1:0] release_copy;

  assign in_ready = !filled[fill_copy];

  wire accept = in_valid && ((fill_beat != 0) || in_ready);
  wire block_start = accept && (fill_beat == 0);

  always @(posedge clk) begin
    if (rst) begin
      fill_beat <= '0;
      fill_copy <= 1'b0;
    end else if (accept) begin
      fill_beat <= in_last ? '0 : fill_beat + 1'b1;
      fill_copy <= fill_copy ^ in_last;
    end
  end

  // a copy may be refilled once its second pass has started, because both passes shift it in step
  always @(posedge clk) begin
    if (rst) begin
      filled <= 2'b00;
    end else begin
      if (release_copy[0]) begin
        filled[0] <= 1'b0;
      end
      if (release_copy[1]) begin
        filled[1] <= 1'b0;
      end
      if (block_start) begin
        filled[fill_copy] <= 1'b1;
      end
    end
  end

  // block copies
  wire drain_valid;
  wire drain_copy;
  wire [32*LANES-1:0] oldest [0:1];
  wire [63:0] lower_anchors [0:1];

  genvar n;

  generate
    for (n = 0; n < 2; n++) begin : g_copy
      wire shift = (accept && (fill_copy == n)) || (drain_valid && (drain_copy == n));

      block_copy u_copy (
        .clk(clk),
        .scan_en(scan_en),
        .shift(shift),
        .pixels(in_pixels),
        .oldest(oldest[n]),
        .lower_anchors(lower_anchors[n])
      );
    end
  endgenerate

  // first pass
  wire masks_valid;
  wire [95:0] masks;

  delta_predictor u_delta_predictor (
    .clk(clk),
    .rst(rst),
    .load_valid(accept),
    .load_beat(fill_beat),
    .load_last(in_last),
    .load_pixels(in_pixels),
    .masks_valid(masks_valid),
    .masks(masks)
  );

  // decision
  wire decision_valid;
  wire decision_skip;
  wire decision_ratio;
  wire [1:0] decision_predictor;
  wire [15:0] decision_widths;

  mode_select u_mode_select (
    .clk(clk),
    .rst(rst),
    .masks_valid(masks_valid),
    .masks(masks),
    .decision_valid(decision_valid),
    .decision_skip(decision_skip),
    .decision_ratio(decision_ratio),
    .decision_predictor(decision_predictor),
    .decision_widths(decision_widths)
  );

  assign sel_valid = decision_valid;
  assign sel_skip = decision_skip;
  assign sel_ratio = decision_ratio;

  // second pass
  bit_packer u_bit_packer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .decision_valid(decision_valid),
    .decision_skip(decision_skip),
    .decision_ratio(decision_ratio),
    .decision_predictor(decision_predictor),
    .decision_widths(decision_widths),
    .release_copy(release_copy),
    .drain_valid(drain_valid),
    .drain_copy(drain_copy),
    .drain_pixels(oldest[drain_copy]),
    .lower_anchors(lower_anchors[drain_copy]),
    .pk_ready(pk_ready),
    .pk_valid(pk_valid),
    .pk_row(pk_row),
    .pk_row_index(pk_row_index),
    .pk_last(pk_last)
  );

endmodule
