module residual_width (
  input  [7:0] residual,
  output [7:0] mask
);

  // the highest set bit of the mask is the width, so masks of many residuals can be ORed
  assign mask[7:1] = residual[6:0] ^ {7{residual[7]}};

  // bit 0 alone decides only for 0 and -1, where it equals the OR of all bits
  assign mask[0] = residual[0];

endmodule
