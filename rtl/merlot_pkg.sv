package merlot_pkg;

  localparam int TAPS = 20;
  localparam int TILES = 6;
  localparam int SAMPLE_BITS = 10;
  localparam int TAP_BITS = 22;
  localparam int COEF_BITS = 14;
  localparam int PSUM_BITS = 15;
  localparam int OUT_BITS = 12;
  localparam int ERR_BITS = 12;

endpackage
