module line_match (
  input  [959:0] lines,
  input  [31:0]  enables,
  input  [29:0]  key,
  output [31:0]  hits
);

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_line
      assign hits[i] = enables[i] & (lines[30*i +: 30] == key);
    end
  endgenerate

endmodule
