package merlot_pkg;

  localparam int TAPS = 18;
  localparam int TILES = 6;

  typedef struct packed {
    logic        adapt;
    logic        cma;
    logic        phase;
    logic [3:0]  step;
    logic [4:0]  leak;
    logic [10:0] dd_level;
    logic [11:0] cma_radius;
    logic [8:0]  delay0;
    logic [8:0]  delay1;
  } cfg_t;

  localparam cfg_t CFG_RESET = {
    1'b0,
    1'b0,
    1'b0,
    4'd8,
    5'd0,
    11'd512,
    12'd256,
    9'd0,
    9'd0
  };

  localparam logic [1:0] OP_CFG_WRITE = 2'd0;
  localparam logic [1:0] OP_CFG_READ = 2'd1;
  localparam logic [1:0] OP_TAP_WRITE = 2'd2;
  localparam logic [1:0] OP_TAP_READ = 2'd3;

endpackage
