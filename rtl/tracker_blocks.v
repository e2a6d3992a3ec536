module tracker_blocks
  import dcc_pkg::*;
(
  input          clk,
  input          rst,

  // reports from the receive registers, slice k on index k, with the entry
  // of each decoded
  input  [127:0] report_rows,
  input  [7:0]   report_kind,
  input  [43:0]  report_id,
  input  [3:0]   report_ratio,

  // one block written by the tracker: busy on a dispatch, idle on a snoop hit
  input  [31:0]  write_row,
  input  [63:0]  write_column,
  input  [5:0]   write_block,
  input          write_busy,

  input  [31:0]  entry_clear,

  // state of the snooped block in every entry as it will be after the next
  // edge, and of the looked-up block as it is now, the latter in four parts
  // for each entry, one for each quarter of the blocks
  input  [63:0]  snoop_select,
  input  [5:0]   snoop_block,
  output [31:0]  snoop_high,
  output [31:0]  snoop_low,
  input  [63:0]  lookup_select,
  output [127:0] lookup_high,
  output [127:0] lookup_low,

  // both state bits of one entry, for a retire, with a select of its own
  // for each quarter of the row
  input  [127:0] row_entry,
  output [63:0]  row_high,
  output [63:0]  row_low
);

  // State per block is {high, low}: 00 idle, 01 busy, 10 committed 2:1,
  // 11 committed 4:1. A report sets it to {commit, commit & resolve}, where
  // resolve covers skip, drop and a 4:1 commit, so every report raises
  // commit or resolve.
  reg  [31:0] report_row [0:3];
  reg  [3:0]  report_commit;
  reg  [3:0]  report_resolve;
  reg  [63:0] commit_column [0:3];
  reg  [63:0] resolve_column [0:3];

  wire [2047:0] high_bits;
  wire [2047:0] low_bits;

  integer k;

  // port decode
  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      report_commit[k] = (report_kind[2*k +: 2] == RPT_COMMIT);
      report_resolve[k] = (report_kind[2*k +: 2] != RPT_COMMIT) | report_ratio[k];
      report_row[k] = report_rows[32*k +: 32];
      commit_column[k] = 64'd0;
      resolve_column[k] = 64'd0;
      commit_column[k][report_id[11*k +: 6]] = report_commit[k];
      resolve_column[k][report_id[11*k +: 6]] = report_resolve[k];
    end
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
    end
  endgenerate

  // column reads
  block_column u_snoop_column (
    .high_bits(high_bits),
    .low_bits(low_bits),
    .select(snoop_select),
    .block(snoop_block),
    .report_rows(report_rows),
    .report_commit(report_commit),
    .report_resolve(report_resolve),
    .report_id(report_id),
    .write_row(write_row),
    .write_block(write_block),
    .write_busy(write_busy),
    .entry_clear(entry_clear),
    .next_high(snoop_high),
    .next_low(snoop_low)
  );

  reg [127:0] lookup_high_bits;
  reg [127:0] lookup_low_bits;
  integer i;
  integer g;

  always @(*) begin
    for (i = 0; i < 32; i = i + 1) begin
      for (g = 0; g < 4; g = g + 1) begin
        lookup_high_bits[4*i+g] = |(high_bits[64*i+16*g +: 16] & lookup_select[16*g +: 16]);
        lookup_low_bits[4*i+g] = |(low_bits[64*i+16*g +: 16] & lookup_select[16*g +: 16]);
      end
    end
  end

  assign lookup_high = lookup_high_bits;
  assign lookup_low = lookup_low_bits;

  // row read
  reg [63:0] high_mux;
  reg [63:0] low_mux;

  always @(*) begin
    high_mux = 64'd0;
    low_mux = 64'd0;
    for (i = 0; i < 32; i = i + 1) begin
      high_mux[31:0] = high_mux[31:0] | ({32{row_entry[i]}} & high_bits[64*i +: 32]);
      high_mux[63:32] = high_mux[63:32] | ({32{row_entry[32+i]}} & high_bits[64*i+32 +: 32]);
      low_mux[31:0] = low_mux[31:0] | ({32{row_entry[64+i]}} & low_bits[64*i +: 32]);
      low_mux[63:32] = low_mux[63:32] | ({32{row_entry[96+i]}} & low_bits[64*i+32 +: 32]);
    end
  end

  assign row_high = high_mux;
  assign row_low = low_mux;

endmodule
