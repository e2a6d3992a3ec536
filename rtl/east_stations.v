module east_stations (
  input             clk,
  input             rst,

  // write lanes out of slice 3, lane j carries the write of slice 3 - j
  input  [3:0]      wr_valid,
  input  [1023:0]   wr_data,
  input  [143:0]    wr_addr,
  input  [7:0]      wr_beat,
  input  [3:0]      wr_last,

  // block write ports, index k for slice k
  output [3:0]      blk_valid,
  output [1023:0]   blk_data,
  output [143:0]    blk_addr,
  output [7:0]      blk_beat,
  output [3:0]      blk_last,
  input  [3:0]      blk_credit,

  // credit lanes into slice 3, lane j for slice 3 - j
  output [3:0]      cr_lane
);

  reg [3:0] credit;

  always @(posedge clk) begin
    if (rst) begin
      credit <= 4'd0;
    end else begin
      credit <= blk_credit;
    end
  end

  // The write of slice k has crossed 3 - k slices, so it takes k stages here
  // ahead of its port register.
  genvar k;
  genvar t;
  generate
    for (k = 0; k < 4; k = k + 1) begin : channel
      localparam int LANE = 3 - k;
      localparam int DEPTH = k;

      reg  [DEPTH:0] valid;
      reg  [294:0]   payload [0:DEPTH];

      always @(posedge clk) begin
        if (rst) begin
          valid[0] <= 1'b0;
        end else begin
          valid[0] <= wr_valid[LANE];
        end
      end

      always @(posedge clk) begin
        payload[0] <= {wr_last[LANE], wr_beat[2 * LANE +: 2], wr_addr[36 * LANE +: 36], wr_data[256 * LANE +: 256]};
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

      assign blk_valid[k] = valid[DEPTH];
      assign blk_data[256 * k +: 256] = payload[DEPTH][255:0];
      assign blk_addr[36 * k +: 36] = payload[DEPTH][291:256];
      assign blk_beat[2 * k +: 2] = payload[DEPTH][293:292];
      assign blk_last[k] = payload[DEPTH][294];

      assign cr_lane[LANE] = credit[k];
    end
  endgenerate

endmodule
