module mode_select (
  input             clk,
  input             rst,

  input             masks_valid,
  input  [95:0]     masks,

  output reg        decision_valid,
  output reg        decision_skip,
  output reg        decision_ratio,
  output reg [1:0]  decision_predictor,
  output reg [15:0] decision_widths
);

  function automatic [3:0] width_of(input [7:0] mask);
    width_of = mask[7] ? 4'd8 :
               mask[6] ? 4'd7 :
               mask[5] ? 4'd6 :
               mask[4] ? 4'd5 :
               mask[3] ? 4'd4 :
               mask[2] ? 4'd3 :
               mask[1] ? 4'd2 :
               mask[0] ? 4'd1 : 4'd0;
  endfunction

  // channel widths and their sum per predictor
  reg widths_valid;
  reg [15:0] widths [0:2];
  reg [5:0] width_sum [0:2];

  always @(posedge clk) begin
    if (rst) begin
      widths_valid <= 1'b0;
    end else begin
      widths_valid <= masks_valid;
    end
  end

  genvar p;

  generate
    for (p = 0; p < 3; p++) begin : g_predictor
      wire [3:0] width_r = width_of(masks[32*p+7:32*p]);
      wire [3:0] width_g = width_of(masks[32*p+15:32*p+8]);
      wire [3:0] width_b = width_of(masks[32*p+23:32*p+16]);
      wire [3:0] width_a = width_of(masks[32*p+31:32*p+24]);

      always @(posedge clk) begin
        widths[p] <= {width_a, width_b, width_g, width_r};
        width_sum[p] <= {2'b0, width_r} + {2'b0, width_g} + {2'b0, width_b} + {2'b0, width_a};
      end
    end
  endgenerate

  // encoded sizes
  wire [11:0] size_anchor = 12'd50 + {width_sum[0], 6'd0};
  wire [11:0] size_quad = 12'd146 + {width_sum[1], 6'd0};
  wire [11:0] size_gradient = 12'd50 + {width_sum[2], 6'd0};

  // smallest size, lower code on a tie
  wire take_anchor = (size_anchor <= size_quad) && (size_anchor <= size_gradient);
  wire take_quad = !take_anchor && (size_quad <= size_gradient);
  wire [1:0] predictor = take_anchor ? 2'd0 : (take_quad ? 2'd1 : 2'd2);

  wire [11:0] size = take_anchor ? size_anchor : (take_quad ? size_quad : size_gradient);

  always @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
      decision_skip <= 1'b0;
      decision_ratio <= 1'b0;
    end else begin
      decision_valid <= widths_valid;
      if (widths_valid) begin
        decision_skip <= (size > 12'd1024);
        decision_ratio <= (size <= 12'd512);
      end
    end
  end

  always @(posedge clk) begin
    if (widths_valid) begin
      decision_predictor <= predictor;
      decision_widths <= widths[predictor];
    end
  end

endmodule
