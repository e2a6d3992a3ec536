module bit_packer
  import dcc_pkg::*;
(
  input                     clk,
  input                     rst,
  input                     scan_en,

  // decisions in block order, copies taken alternately
  input                     decision_valid,
  input                     decision_skip,
  input                     decision_ratio,
  input  [1:0]              decision_predictor,
  input  [15:0]             decision_widths,

  // copy being read
  output [1:0]              release_copy,
  output                    drain_valid,
  output reg                drain_copy,
  input  [32*LANES-1:0]     drain_pixels,
  input  [63:0]             lower_anchors,

  input                     pk_ready,
  output                    pk_valid,
  output [255:0]            pk_row,
  output [1:0]              pk_row_index,
  output                    pk_last
);

  localparam int BEATS = 64 / LANES;
  localparam int BEAT_BITS = $clog2(BEATS);
  // an encoded block never spends more than 15 bits on one pixel
  localparam int CODE_BITS = 15;
  localparam int PAIRS = LANES / 2;
  localparam int BEAT_CODE_BITS = CODE_BITS * LANES;

  // decisions waiting for their pass
  reg decision_copy;
  reg next_copy;
  reg [1:0] waiting;
  reg [1:0] stored_predictor [0:1];
  reg [15:0] stored_widths [0:1];
  reg stored_ratio [0:1];

  reg k1_valid;
  reg [BEAT_BITS-1:0] k1_beat;
  wire k1_last = k1_valid && (&k1_beat);

  wire start = waiting[next_copy] && pk_ready && (!k1_valid || k1_last);
  wire keep = decision_valid && !decision_skip;

  always @(posedge clk) begin
    if (rst) begin
      decision_copy <= 1'b0;
      next_copy <= 1'b0;
      waiting <= 2'b00;
    end else begin
      if (decision_valid) begin
        decision_copy <= !decision_copy;
      end
      if (start) begin
        waiting[next_copy] <= 1'b0;
        next_copy <= !next_copy;
      end
      if (keep) begin
        waiting[decision_copy] <= 1'b1;
      end
      if (keep && (!waiting[!decision_copy] || start)) begin
        next_copy <= decision_copy;
      end
    end
  end

  always @(posedge clk) begin
    if (keep) begin
      stored_predictor[decision_copy] <= decision_predictor;
      stored_widths[decision_copy] <= decision_widths;
      stored_ratio[decision_copy] <= decision_ratio;
    end
  end

  assign release_copy[0] = (start && !next_copy) || (decision_valid && decision_skip && !decision_copy);
  assign release_copy[1] = (start && next_copy) || (decision_valid && decision_skip && decision_copy);

  // stage 1: read the copy and form residuals
  reg [1:0] k1_predictor;
  reg [15:0] k1_widths;
  reg k1_ratio;

  always @(posedge clk) begin
    if (rst) begin
      k1_valid <= 1'b0;
    end else if (start) begin
      k1_valid <= 1'b1;
    end else if (k1_last) begin
      k1_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      k1_beat <= '0;
      drain_copy <= next_copy;
      k1_predictor <= stored_predictor[next_copy];
      k1_widths <= stored_widths[next_copy];
      k1_ratio <= stored_ratio[next_copy];
    end else if (k1_valid) begin
      k1_beat <= k1_beat + 1'b1;
    end
  end

  assign drain_valid = k1_valid;

  wire [32*LANES-1:0] above;
  wire [31:0] left_pixel;
  wire [31:0] above_left_pixel;

  beat_history u_history (
    .clk(clk),
    .pixels(drain_pixels),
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
    .beat(k1_beat),
    .pixels(drain_pixels[32*LANES-33:0]),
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

  wire use_anchor = (k1_predictor == 2'd0);
  wire use_quad = (k1_predictor == 2'd1);

  reg k2_valid;
  reg k2_first;
  reg k2_last;
  reg [32*LANES-1:0] k2_residuals;

  genvar i;
  genvar c;

  generate
    for (i = 0; i < LANES; i++) begin : g_residual_lane
      wire interior = !use_anchor && !use_quad && !first_column[i] && !first_row;

      for (c = 0; c < 4; c++) begin : g_channel
        wire [7:0] value = drain_pixels[32*i+8*c+7:32*i+8*c];
        wire [7:0] anchor = block_anchor[8*c+7:8*c];
        wire [7:0] quad = quad_anchor[32*i+8*c+7:32*i+8*c];
        wire [7:0] up = above[32*i+8*c+7:32*i+8*c];
        wire [7:0] up_left = above_left[32*i+8*c+7:32*i+8*c];
        wire [7:0] side = left[32*i+8*c+7:32*i+8*c];

        wire [7:0] gradient_base = first_column[i] ? (first_row ? anchor : up) : side;
        wire [7:0] base = use_anchor ? anchor : (use_quad ? quad : gradient_base);
        wire [7:0] gradient_up = interior ? up : 8'd0;
        wire [7:0] gradient_corner = interior ? up_left : 8'd0;

        always @(posedge clk) begin
          k2_residuals[32*i+8*c+7:32*i+8*c] <= value - base - gradient_up + gradient_corner;
        end
      end
    end
  endgenerate

  // stage 2 settings, taken as beat 0 enters
  function automatic [7:0] low_bits(input [3:0] width);
    low_bits = ~(8'hff << width);
  endfunction

  reg [31:0] k2_masks;
  reg [3:0] k2_offset_g;
  reg [3:0] k2_offset_b;
  reg [3:0] k2_offset_a;
  reg [3:0] k2_size;

  wire [3:0] width_r = k1_widths[3:0];
  wire [3:0] width_g = k1_widths[7:4];
  wire [3:0] width_b = k1_widths[11:8];
  wire [3:0] width_a = k1_widths[15:12];

  always @(posedge clk) begin
    if (rst) begin
      k2_valid <= 1'b0;
    end else begin
      k2_valid <= k1_valid;
    end
  end

  always @(posedge clk) begin
    k2_first <= (k1_beat == 0);
    k2_last <= k1_last;
    if (k1_valid && (k1_beat == 0)) begin
      k2_masks <= {low_bits(width_a), low_bits(width_b), low_bits(width_g), low_bits(width_r)};
      k2_offset_g <= width_r;
      k2_offset_b <= width_r + width_g;
      k2_offset_a <= width_r + width_g + width_b;
      k2_size <= width_r + width_g + width_b + width_a;
    end
  end

  // stage 2: keep the low W bits of each residual and join the channels of a pixel
  reg k3_valid;
  reg k3_first;
  reg k3_last;
  reg [CODE_BITS-1:0] k3_codes [0:LANES-1];

  generate
    for (i = 0; i < LANES; i++) begin : g_pixel
      wire [CODE_BITS-1:0] code_r = {7'd0, k2_residuals[32*i+7:32*i] & k2_masks[7:0]};
      wire [CODE_BITS-1:0] code_g = {7'd0, k2_residuals[32*i+15:32*i+8] & k2_masks[15:8]};
      wire [CODE_BITS-1:0] code_b = {7'd0, k2_residuals[32*i+23:32*i+16] & k2_masks[23:16]};
      wire [CODE_BITS-1:0] code_a = {7'd0, k2_residuals[32*i+31:32*i+24] & k2_masks[31:24]};

      always @(posedge clk) begin
        k3_codes[i] <= code_r | (code_g << k2_offset_g) | (code_b << k2_offset_b) | (code_a << k2_offset_a);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      k3_valid <= 1'b0;
    end else begin
      k3_valid <= k2_valid;
    end
  end

  // stage 3 settings, taken as beat 0 enters
  reg [3:0] k3_size;
  reg k3_quad;

  always @(posedge clk) begin
    k3_first <= k2_first;
    k3_last <= k2_last;
    if (k2_valid && k2_first) begin
      k3_size <= k2_size;
      k3_quad <= use_quad;
    end
  end

  // stage 3: join pixels into pairs, quads and the beat code, and find its place in the row
  wire [2*CODE_BITS-1:0] pairs [0:PAIRS-1];

  generate
    for (i = 0; i < PAIRS; i++) begin : g_pair
      wire [2*CODE_BITS-1:0] low = {{CODE_BITS{1'b0}}, k3_codes[2*i]};
      wire [2*CODE_BITS-1:0] high = {{CODE_BITS{1'b0}}, k3_codes[2*i+1]};

      assign pairs[i] = low | (high << k3_size);
    end
  endgenerate

  wire [BEAT_CODE_BITS-1:0] beat_code;

  generate
    if (LANES == 8) begin : g_eight
      wire [4*CODE_BITS-1:0] quad_low = {{(2*CODE_BITS){1'b0}}, pairs[0]} | ({{(2*CODE_BITS){1'b0}}, pairs[1]} << {k3_size, 1'b0});
      wire [4*CODE_BITS-1:0] quad_high = {{(2*CODE_BITS){1'b0}}, pairs[2]} | ({{(2*CODE_BITS){1'b0}}, pairs[3]} << {k3_size, 1'b0});

      assign beat_code = {{(4*CODE_BITS){1'b0}}, quad_low} | ({{(4*CODE_BITS){1'b0}}, quad_high} << {k3_size, 2'b0});
    end else begin : g_four
      assign beat_code = {{(2*CODE_BITS){1'b0}}, pairs[0]} | ({{(2*CODE_BITS){1'b0}}, pairs[1]} << {k3_size, 1'b0});
    end
  endgenerate

  wire [7:0] beat_bits;

  generate
    if (LANES == 8) begin : g_eight_bits
      assign beat_bits = {1'b0, k3_size, 3'b0};
    end else begin : g_four_bits
      assign beat_bits = {2'b0, k3_size, 2'b0};
    end
  endgenerate

  wire [7:0] stream_start = k3_quad ? 8'd146 : 8'd50;

  reg [7:0] next_position;
  wire [7:0] position = k3_first ? stream_start : next_position;
  wire [8:0] beat_end = {1'b0, position} + {1'b0, beat_bits};

  reg k4_valid;
  reg k4_first;
  reg k4_last;
  reg k4_cross;
  reg [7:0] k4_position;
  reg [BEAT_CODE_BITS-1:0] k4_code;

  always @(posedge clk) begin
    if (rst) begin
      k4_valid <= 1'b0;
    end else begin
      k4_valid <= k3_valid;
    end
  end

  always @(posedge clk) begin
    next_position <= beat_end[7:0];
    k4_first <= k3_valid && k3_first;
    k4_last <= k3_last;
    k4_cross <= beat_end[8];
    k4_position <= position;
    k4_code <= beat_code;
  end

  // stage 4: rotate the beat code into place and merge it into the open row
  wire [255:0] rotate_stage [0:8];

  assign rotate_stage[0] = {{(256-BEAT_CODE_BITS){1'b0}}, k4_code};

  genvar s;

  generate
    for (s = 0; s < 8; s++) begin : g_rotate
      assign rotate_stage[s+1] = k4_position[s] ? {rotate_stage[s][255-2**s:0], rotate_stage[s][255:256-2**s]} : rotate_stage[s];
    end
  endgenerate

  wire [255:0] placed = rotate_stage[8];
  wire [255:0] from_position = {256{1'b1}} << k4_position;
  wire [255:0] merge_mask = from_position & {256{k4_valid && !k4_first}};

  // header of the stream, taken from stage 1 while it holds beat 3 of the same block.
  // it is merged with beat 0, which never reaches the end of row 0.
  wire [95:0] quad_anchors = {lower_anchors, quad_anchor[32*LANES/2+31:32*LANES/2]};
  wire [95:0] header_anchors = use_quad ? quad_anchors : 96'd0;
  wire [255:0] header = {110'd0, header_anchors, block_anchor, k1_widths, k1_predictor};

  reg [255:0] open_row;
  reg [1:0] open_index;
  wire row_done = k4_valid && k4_cross;

  always @(posedge clk) begin
    if (k4_first) begin
      open_row <= header | placed;
    end else if (row_done) begin
      open_row <= placed & ~from_position;
    end else begin
      open_row <= open_row | (placed & from_position);
    end
  end

  always @(posedge clk) begin
    if (k4_first) begin
      open_index <= 2'd0;
    end else if (row_done) begin
      open_index <= open_index + 1'b1;
    end
  end

  // closing the last row
  reg close;
  reg k4_ratio;

  always @(posedge clk) begin
    if (rst) begin
      close <= 1'b0;
    end else begin
      close <= k4_valid && k4_last;
    end
  end

  always @(posedge clk) begin
    if (k4_first) begin
      k4_ratio <= k1_ratio;
    end
  end

  // finished rows
  // a beat fills at most 120 bits, so the next block rewrites a slot no earlier than the cycle its row leaves
  wire [255:0] row_data = open_row | (placed & merge_mask);
  wire [255:0] row [0:3];

  genvar r;

  generate
    for (r = 0; r < 4; r++) begin : g_slot
      wire write = (row_done || close) && (open_index == r);
      wire gclk;
      reg [255:0] slot;

      clock_gate u_clock_gate (
        .clk(clk),
        .enable(write),
        .test_enable(scan_en),
        .gclk(gclk)
      );

      always @(posedge gclk) begin
        slot <= row_data;
      end

      assign row[r] = slot;
    end
  endgenerate

  // rows leave on consecutive cycles after the close
  reg emit_valid;
  reg [1:0] emit_index;
  reg emit_ratio;
  reg [1:0] emit_last_written;

  assign pk_valid = emit_valid;
  assign pk_row_index = emit_index;
  assign pk_last = emit_valid && (emit_index == (emit_ratio ? 2'd1 : 2'd3));

  always @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
      emit_index <= 2'd0;
    end else if (close) begin
      emit_valid <= 1'b1;
      emit_index <= 2'd0;
    end else if (emit_valid) begin
      emit_valid <= !pk_last;
      emit_index <= pk_last ? 2'd0 : emit_index + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (close) begin
      emit_ratio <= k4_ratio;
      emit_last_written <= open_index;
    end
  end

  // rows past the last written one are zero
  wire [3:0] emit_select;
  wire [255:0] selected [0:3];

  generate
    for (r = 0; r < 4; r++) begin : g_emit
      if (r == 0) begin : g_first
        assign emit_select[r] = emit_valid && (emit_index == 2'd0);
      end else begin : g_later
        assign emit_select[r] = emit_valid && (emit_index == r) && (emit_last_written >= r);
      end

      assign selected[r] = row[r] & {256{emit_select[r]}};
    end
  endgenerate

  assign pk_row = selected[0] | selected[1] | selected[2] | selected[3];

endmodule
