package lmf_build_pkg;

  // Rows decoded per lane per cycle. The lanes are hardened apart from the top, so both
  // levels read it here instead of taking a parameter from the level above.
  localparam int DECODE_ROWS = 4;

endpackage
