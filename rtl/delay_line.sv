module delay_line #(
  parameter int TAPS = merlot_pkg::TAPS
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            shift,

  input  logic [9:0]      in0_i,
  input  logic [9:0]      in0_q,
  input  logic [9:0]      in1_i,
  input  logic [9:0]      in1_q,
  output logic [9:0]      out0_i,
  output logic [9:0]      out0_q,
  output logic [9:0]      out1_i,
  output logic [9:0]      out1_q,

  input  logic [TAPS-1:0] mac_select,
  output logic [9:0]      mac_i,
  output logic [9:0]      mac_q,

  input  logic            product_offset,
  input  logic [TAPS-2:0] product_select,
  output logic [9:0]      near_i,
  output logic [9:0]      near_q,
  output logic [9:0]      far_i,
  output logic [9:0]      far_q,
  output logic [9:0]      follow_i,
  output logic [9:0]      follow_q
);

  logic                   line_clk;
  logic [TAPS+1:0][9:0]   entry_i;
  logic [TAPS+1:0][9:0]   entry_q;
  logic [TAPS+1:0]        follow_pick;

  clock_gate u_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(test_enable),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_i <= '0;
      entry_q <= '0;
    end else begin
      entry_i <= {entry_i[TAPS-1:0], in1_i, in0_i};
      entry_q <= {entry_q[TAPS-1:0], in1_q, in0_q};
    end
  end

  assign out0_i = entry_i[TAPS-2];
  assign out0_q = entry_q[TAPS-2];
  assign out1_i = entry_i[TAPS-1];
  assign out1_q = entry_q[TAPS-1];

  // operand selects
  always_comb begin
    mac_i = '0;
    mac_q = '0;
    for (int k = 0; k < TAPS; k++) begin
      mac_i |= entry_i[k] & {10{mac_select[k]}};
      mac_q |= entry_q[k] & {10{mac_select[k]}};
    end
  end

  // update operands: entry 0 or 2 leads, the next one follows
  assign near_i = entry_i[0];
  assign near_q = entry_q[0];
  assign far_i = entry_i[2];
  assign far_q = entry_q[2];

  assign follow_pick = product_offset ? {product_select, 3'b000} : {2'b00, product_select, 1'b0};

  always_comb begin
    follow_i = '0;
    follow_q = '0;
    for (int k = 0; k < TAPS + 2; k++) begin
      follow_i |= entry_i[k] & {10{follow_pick[k]}};
      follow_q |= entry_q[k] & {10{follow_pick[k]}};
    end
  end

endmodule
