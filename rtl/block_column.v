module block_column (
  input  [2047:0] high_bits,
  input  [2047:0] low_bits,
  input  [63:0]   select,
  input  [5:0]    block,

  input  [127:0]  report_rows,
  input  [3:0]    report_commit,
  input  [3:0]    report_resolve,
  input  [43:0]   report_id,
  input  [31:0]   write_row,
  input  [5:0]    write_block,
  input           write_busy,
  input  [31:0]   entry_clear,

  output [31:0]   next_high,
  output [31:0]   next_low
);

  // same update as the block state array, for one block of every entry
  reg  [3:0]  report_here;
  reg  [31:0] commit_hit;
  reg  [31:0] resolve_hit;
  reg  [31:0] high;
  reg  [31:0] low;

  integer e;
  integer k;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      report_here[k] = (report_id[11*k +: 6] == block);
    end
    for (e = 0; e < 32; e = e + 1) begin
      high[e] = |(high_bits[64*e +: 64] & select);
      low[e] = |(low_bits[64*e +: 64] & select);
      commit_hit[e] = 1'b0;
      resolve_hit[e] = 1'b0;
      for (k = 0; k < 4; k = k + 1) begin
        commit_hit[e] = commit_hit[e] | (report_here[k] & report_rows[32*k+e] & report_commit[k]);
        resolve_hit[e] = resolve_hit[e] | (report_here[k] & report_rows[32*k+e] & report_resolve[k]);
      end
    end
  end

  wire [31:0] write_hit = write_row & {32{write_block == block}};

  assign next_high = ~entry_clear & ~write_hit & (commit_hit | (~resolve_hit & high));
  assign next_low = ~entry_clear
                  & ((write_hit & {32{write_busy}})
                     | (~write_hit & ((commit_hit & resolve_hit) | (~commit_hit & ~resolve_hit & low))));

endmodule
