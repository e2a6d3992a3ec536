module west_stations (
  input             clk,
  input             rst,

  // l2 read returns, channel c for slice c
  input  [3:0]      ret_valid,
  output [3:0]      ret_ready,
  input  [1023:0]   ret_data,
  input  [15:0]     ret_slot,
  input  [11:0]     ret_beat,
  input  [15:0]     ret_hdr,

  // read lanes into slice 0, lane c carries channel c
  output [3:0]      rd_valid,
  output [1023:0]   rd_data,
  output [15:0]     rd_slot,
  output [11:0]     rd_beat,
  output [15:0]     rd_hdr
);

  reg [3:0] ready;

  // ready rises one edge after the core reset, together with the slices' own reset
  always @(posedge clk) begin
    if (rst) begin
      ready <= 4'd0;
    end else begin
      ready <= 4'hf;
    end
  end

  assign ret_ready = ready;

  // Channel c crosses c slices on its way to slice c, one stage in each, so
  // it takes 3 - c stages here to match.
  genvar c;
  genvar t;
  generate
    for (c = 0; c < 4; c = c + 1) begin : channel
      localparam int DEPTH = 3 - c;

      reg  [DEPTH:0] valid;
      reg  [266:0]   payload [0:DEPTH];

      always @(posedge clk) begin
        if (rst) begin
          valid[0] <= 1'b0;
        end else begin
          valid[0] <= ret_valid[c] & ready[c];
        end
      end

      always @(posedge clk) begin
        payload[0] <= {ret_hdr[4 * c +: 4], ret_beat[3 * c +: 3], ret_slot[4 * c +: 4], ret_data[256 * c +: 256]};
      end

      for (t = 1; t <= DEPTH; t = t + 1) begin : stage
        always @(posedge clk) begin
          if (rst) begin
            valid[t] <= 1'b0;
          end else begin
            valid[t] <= valid[t - 1];
          end
        end

        always @(posedge clk) begin
          payload[t] <= payload[t - 1];
        end
      end

      assign rd_valid[c] = valid[DEPTH];
      assign rd_data[256 * c +: 256] = payload[DEPTH][255:0];
      assign rd_slot[4 * c +: 4] = payload[DEPTH][259:256];
      assign rd_beat[3 * c +: 3] = payload[DEPTH][262:260];
      assign rd_hdr[4 * c +: 4] = payload[DEPTH][266:263];
    end
  endgenerate

endmodule
