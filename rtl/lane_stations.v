module lane_stations (
  input              clk,
  input              rst,

  // read lanes, west to east
  input      [2:0]   rd_valid_in,
  input      [767:0] rd_data_in,
  input      [11:0]  rd_slot_in,
  input      [8:0]   rd_beat_in,
  input      [11:0]  rd_hdr_in,
  output reg [2:0]   rd_valid_out,
  output reg [767:0] rd_data_out,
  output reg [11:0]  rd_slot_out,
  output reg [8:0]   rd_beat_out,
  output reg [11:0]  rd_hdr_out,

  // write lanes, west to east
  input      [2:0]   wr_valid_in,
  input      [767:0] wr_data_in,
  input      [107:0] wr_addr_in,
  input      [5:0]   wr_beat_in,
  input      [2:0]   wr_last_in,
  output reg [2:0]   wr_valid_out,
  output reg [767:0] wr_data_out,
  output reg [107:0] wr_addr_out,
  output reg [5:0]   wr_beat_out,
  output reg [2:0]   wr_last_out,

  // credit lanes, east to west
  input      [2:0]   credit_in,
  output reg [2:0]   credit_out
);

  always @(posedge clk) begin
    if (rst) begin
      rd_valid_out <= 3'b000;
      wr_valid_out <= 3'b000;
      credit_out <= 3'b000;
    end else begin
      rd_valid_out <= rd_valid_in;
      wr_valid_out <= wr_valid_in;
      credit_out <= credit_in;
    end
  end

  always @(posedge clk) begin
    rd_data_out <= rd_data_in;
    rd_slot_out <= rd_slot_in;
    rd_beat_out <= rd_beat_in;
    rd_hdr_out <= rd_hdr_in;
    wr_data_out <= wr_data_in;
    wr_addr_out <= wr_addr_in;
    wr_beat_out <= wr_beat_in;
    wr_last_out <= wr_last_in;
  end

endmodule
