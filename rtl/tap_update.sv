module tap_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               product_load,
  input  logic               lead,
  input  logic signed [11:0] err_i,
  input  logic signed [11:0] err_q,
  input  logic signed [9:0]  lead_i,
  input  logic signed [9:0]  lead_q,
  input  logic signed [9:0]  follow_i,
  input  logic signed [9:0]  follow_q,

  input  logic [3:0]         step,
  input  logic [4:0]         leak,
  input  logic               adapt,
  input  logic               leak_on,
  input  logic               port_on,
  input  logic [21:0]        port_i,
  input  logic [21:0]        port_q,

  input  logic [21:0]        tap_i,
  input  logic [21:0]        tap_q,
  output logic [21:0]        next_i,
  output logic [21:0]        next_q
);

  logic               product_clk;
  logic signed [9:0]  operand_i;
  logic signed [9:0]  operand_q;
  logic signed [9:0]  sample_i;
  logic signed [9:0]  sample_q;
  logic signed [22:0] product_i;
  logic signed [22:0] product_q;
  logic signed [22:0] addend_i;
  logic signed [22:0] addend_q;
  logic [31:0]        decay_pick;
  logic [5:0][22:0]   rows_ii;
  logic [5:0][22:0]   rows_qq;
  logic [5:0][22:0]   rows_qi;
  logic [5:0][22:0]   rows_iq;
  logic               last_ii;
  logic               last_qq;
  logic               last_qi;
  logic               last_iq;
  logic [12:0][22:0]  terms_i;
  logic [12:0][22:0]  terms_q;
  logic [22:0]        total_i;
  logic [22:0]        total_q;

  function automatic logic [21:0] updated(
    input logic [21:0] weight,
    input logic [22:0] addend,
    input logic [31:0] pick
  );
    logic [21:0] decay;
    logic [23:0] first;
    logic [23:0] second;
    logic [23:0] third;
    logic [22:0] majority;
    logic [23:0] partial;
    logic [23:0] carry;
    logic [23:0] sum;

    // weight >>> leak from the one-hot shift
    decay = '0;
    for (int j = 0; j < 22; j++) begin
      for (int shift = 1; shift < 32; shift++) begin
        decay[j] |= pick[shift] & weight[j + shift > 21 ? 21 : j + shift];
      end
    end

    // carry-save weight - decay + addend
    first = {{2{weight[21]}}, weight};
    second = ~{{2{decay[21]}}, decay};
    third = {addend[22], addend};
    partial = first ^ second ^ third;
    majority = (first[22:0] & second[22:0]) | (first[22:0] & third[22:0]) | (second[22:0] & third[22:0]);
    carry = {majority, 1'b1};
    sum = partial + carry;

    if (sum[23:21] == 3'b000 || sum[23:21] == 3'b111) begin
      updated = sum[21:0];
    end else if (sum[23]) begin
      updated = 22'h200000;
    end else begin
      updated = 22'h1FFFFF;
    end
  endfunction

  // error times conjugate sample
  // The operand register holds the following sample, so the first product of a
  // sweep takes its sample from the line directly.
  assign sample_i = lead ? lead_i : operand_i;
  assign sample_q = lead ? lead_q : operand_q;

  // Booth rows, rows_ab for error rail a times sample rail b
  // The error is recoded because the sample arrives later, through the lead
  // select.
  booth_rows #(
    .DIGITS(6),
    .MULTIPLICAND_WIDTH(10),
    .WIDTH(23)
  ) u_rows_ii (
    .multiplier(err_i),
    .negate(1'b0),
    .multiplicand(sample_i),
    .rows(rows_ii),
    .last_correction(last_ii)
  );

  booth_rows #(
    .DIGITS(6),
    .MULTIPLICAND_WIDTH(10),
    .WIDTH(23),
    .LAST_CARRY(1'b1)
  ) u_rows_qq (
    .multiplier(err_q),
    .negate(1'b0),
    .multiplicand(sample_q),
    .rows(rows_qq),
    .last_correction(last_qq)
  );

  booth_rows #(
    .DIGITS(6),
    .MULTIPLICAND_WIDTH(10),
    .WIDTH(23)
  ) u_rows_qi (
    .multiplier(err_q),
    .negate(1'b0),
    .multiplicand(sample_i),
    .rows(rows_qi),
    .last_correction(last_qi)
  );

  booth_rows #(
    .DIGITS(6),
    .MULTIPLICAND_WIDTH(10),
    .WIDTH(23),
    .LAST_CARRY(1'b1)
  ) u_rows_iq (
    .multiplier(err_i),
    .negate(1'b1),
    .multiplicand(sample_q),
    .rows(rows_iq),
    .last_correction(last_iq)
  );

  // one carry-save tree per rail
  assign terms_i = {
    {11'd0, last_qq, last_ii, 10'd0},
    rows_qq,
    rows_ii
  };
  assign terms_q = {
    {11'd0, last_iq, last_qi, 10'd0},
    rows_iq,
    rows_qi
  };

  carry_save_tree #(
    .ROWS(13),
    .WIDTH(23)
  ) u_tree_i (
    .rows(terms_i),
    .total(total_i)
  );

  carry_save_tree #(
    .ROWS(13),
    .WIDTH(23)
  ) u_tree_q (
    .rows(terms_q),
    .total(total_q)
  );

  clock_gate u_gate (
    .clk(clk),
    .enable(product_load),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i <= '0;
      operand_q <= '0;
      product_i <= '0;
      product_q <= '0;
    end else begin
      operand_i <= follow_i;
      operand_q <= follow_q;
      product_i <= total_i;
      product_q <= total_q;
    end
  end

  // third operand: scaled product in a sweep, port data otherwise
  always_comb begin
    if (adapt) begin
      addend_i = product_i >>> step;
      addend_q = product_q >>> step;
    end else if (port_on) begin
      addend_i = {port_i[21], port_i};
      addend_q = {port_q[21], port_q};
    end else begin
      addend_i = '0;
      addend_q = '0;
    end
  end

  always_comb begin
    decay_pick = '0;
    if (leak_on) begin
      decay_pick[leak] = 1'b1;
    end
  end

  assign next_i = updated(tap_i, addend_i, decay_pick);
  assign next_q = updated(tap_q, addend_q, decay_pick);

endmodule
