module tap_tile #(
  parameter int TAPS = merlot_pkg::TAPS
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        cmd_shift,
  input  logic        cmd_sweep,
  input  logic        cmd_update,
  input  logic        cmd_filter,
  input  logic [11:0] err_i,
  input  logic [11:0] err_q,
  input  logic [3:0]  step,
  input  logic [4:0]  leak,

  input  logic        tap_req,
  input  logic        tap_write,
  input  logic [4:0]  tap_index,
  input  logic        tap_rail,
  input  logic [21:0] tap_wdata,
  output logic [21:0] tap_rdata,

  input  logic [9:0]  line_in0_i,
  input  logic [9:0]  line_in0_q,
  input  logic [9:0]  line_in1_i,
  input  logic [9:0]  line_in1_q,
  output logic [9:0]  line_out0_i,
  output logic [9:0]  line_out0_q,
  output logic [9:0]  line_out1_i,
  output logic [9:0]  line_out1_q,

  output logic [14:0] psum_i,
  output logic [14:0] psum_q,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        scan_in,
  output logic        scan_out
);

endmodule
