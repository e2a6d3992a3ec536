module tracker_blocks
  import dcc_pkg::*;
(
  input          clk,
  input          rst,

  // reports from the receive registers, slice k on index k
  input  [3:0]   report_valid,
  input  [7:0]   report_kind,
  input  [43:0]  report_id,
  input  [3:0]   report_ratio,

  // one block written by the tracker: busy on a dispatch, idle on a snoop hit
  input          write_valid,
  input  [10:0]  write_id,
  input          write_busy,

  input  [31:0]  entry_clear,

  // snoop read, entry one-hot
  input  [31:0]  snoop_entry,
  input  [5:0]   snoop_block,
  output [1:0]   snoop_state,

  // both state bits of one entry, for a retire or a lookup
  input  [31:0]  row_entry,
  output [63:0]  row_high,
  output [63:0]  row_low
);

  // State per block is {high, low}: 00 idle, 01 busy, 10 committed 2:1,
  // 11 committed 4:1. A report sets it to {commit, commit & resolve}, where
  // resolve covers skip, drop and a 4:1 commit, so every report raises
  // commit or resolve.
  reg  [31:0] report_row [0:3];
  reg  [63:0] commit_column [0:3];
  reg  [63:0] resolve_column [0:3];
  reg  [31:0] write_row;
  reg  [63:0] write_column;
  reg  [63:0] snoop_column;

  wire [2047:0] high_bits;
  wire [2047:0] low_bits;
  wire [31:0]   snoop_high;
  wire [31:0]   snoop_low;

  integer k;

  // port decode
  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      report_row[k] = 32'd0;
      commit_column[k] = 64'd0;
      resolve_column[k] = 64'd0;
      report_row[k][report_id[11*k+6 +: 5]] = report_valid[k];
      commit_column[k][report_id[11*k +: 6]] = (report_kind[2*k +: 2] == RPT_COMMIT);
      resolve_column[k][report_id[11*k +: 6]] = (report_kind[2*k +: 2] != RPT_COMMIT) | report_ratio[k];
    end
    write_row = 32'd0;
    write_column = 64'd0;
    snoop_column = 64'd0;
    write_row[write_id[10:6]] = write_valid;
    write_column[write_id[5:0]] = 1'b1;
    snoop_column[snoop_block] = 1'b1;
  end

  genvar e;
  generate
    for (e = 0; e < 32; e = e + 1) begin : g_entry
      reg  [63:0] high;
      reg  [63:0] low;
      wire [63:0] commit_hit;
      wire [63:0] resolve_hit;
      wire [63:0] write_hit;

      assign commit_hit = ({64{report_row[0][e]}} & commit_column[0])
                        | ({64{report_row[1][e]}} & commit_column[1])
                        | ({64{report_row[2][e]}} & commit_column[2])
                        | ({64{report_row[3][e]}} & commit_column[3]);
      assign resolve_hit = ({64{report_row[0][e]}} & resolve_column[0])
                         | ({64{report_row[1][e]}} & resolve_column[1])
                         | ({64{report_row[2][e]}} & resolve_column[2])
                         | ({64{report_row[3][e]}} & resolve_column[3]);
      assign write_hit = {64{write_row[e]}} & write_column;

      // a tracker write wins over a report of the same block
      always @(posedge clk) begin
        if (rst | entry_clear[e]) begin
          high <= 64'd0;
          low <= 64'd0;
        end else begin
          high <= ~write_hit & (commit_hit | (~resolve_hit & high));
          low <= (write_hit & {64{write_busy}})
               | (~write_hit & ((commit_hit & resolve_hit) | (~commit_hit & ~resolve_hit & low)));
        end
      end

      assign high_bits[64*e +: 64] = high;
      assign low_bits[64*e +: 64] = low;
      assign snoop_high[e] = |(high & snoop_column);
      assign snoop_low[e] = |(low & snoop_column);
    end
  endgenerate

  assign snoop_state = {|(snoop_high & snoop_entry), |(snoop_low & snoop_entry)};

  // row read
  reg [63:0] high_mux;
  reg [63:0] low_mux;
  integer i;

  always @(*) begin
    high_mux = 64'd0;
    low_mux = 64'd0;
    for (i = 0; i < 32; i = i + 1) begin
      high_mux = high_mux | ({64{row_entry[i]}} & high_bits[64*i +: 64]);
      low_mux = low_mux | ({64{row_entry[i]}} & low_bits[64*i +: 64]);
    end
  end

  assign row_high = high_mux;
  assign row_low = low_mux;

endmodule
