// A design package whose LANES line is not in the form that
// scripts/lanes_package.py sets: the copy must refuse it.
package dcc_pkg;

  // encoder lanes per slice (4 or 8)
  localparam LANES = 8;

endpackage
