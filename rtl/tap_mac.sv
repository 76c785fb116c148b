module tap_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               load,
  input  logic               first,
  input  logic               last,
  input  logic signed [14:0] coef_i,
  input  logic signed [14:0] coef_q,
  input  logic signed [9:0]  x_i,
  input  logic signed [9:0]  x_q,

  output logic               psum_load,
  output logic [14:0]        psum_i,
  output logic [14:0]        psum_q
);

  logic               operand_clk;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic signed [14:0] operand_coef_i;
  logic signed [14:0] operand_coef_q;
  logic signed [9:0]  operand_x_i;
  logic signed [9:0]  operand_x_q;

  logic               product_clk;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [24:0] product_i;
  logic signed [24:0] product_q;

  logic               accumulator_clk;
  logic signed [29:0] accumulator_i;
  logic signed [29:0] accumulator_q;
  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;

  logic               psum_clk;

  logic signed [13:0] high_i;
  logic signed [13:0] high_q;
  logic               round_i;
  logic               round_q;
  logic signed [9:0]  row_ii;
  logic signed [9:0]  row_iq;
  logic signed [9:0]  row_qi;
  logic signed [9:0]  row_qq;
  logic [4:0][24:0]   rows_ii;
  logic [4:0][24:0]   rows_qq;
  logic [4:0][24:0]   rows_iq;
  logic [4:0][24:0]   rows_qi;
  logic               last_ii;
  logic               last_qq;
  logic               last_iq;
  logic               last_qi;
  logic [12:0][24:0]  terms_i;
  logic [12:0][24:0]  terms_q;
  logic [24:0]        total_i;
  logic [24:0]        total_q;

  function automatic logic [14:0] saturate(input logic [21:0] scaled);
    if (scaled[21:14] == 8'h00 || scaled[21:14] == 8'hFF) begin
      saturate = scaled[14:0];
    end else if (scaled[21]) begin
      saturate = 15'h4000;
    end else begin
      saturate = 15'h3FFF;
    end
  endfunction

  // operands
  clock_gate u_operand_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_coef_i <= '0;
      operand_coef_q <= '0;
      operand_x_i <= '0;
      operand_x_q <= '0;
    end else begin
      operand_first <= first;
      operand_last <= last;
      operand_coef_i <= coef_i;
      operand_coef_q <= coef_q;
      operand_x_i <= x_i;
      operand_x_q <= x_q;
    end
  end

  // coefficient rounding as extra rows
  assign high_i = operand_coef_i[14:1];
  assign high_q = operand_coef_q[14:1];
  assign round_i = operand_coef_i[0] & (operand_coef_i[14:1] != 14'h1FFF);
  assign round_q = operand_coef_q[0] & (operand_coef_q[14:1] != 14'h1FFF);
  assign row_ii = round_i ? operand_x_i : 10'sd0;
  assign row_iq = round_i ? operand_x_q : 10'sd0;
  assign row_qi = round_q ? operand_x_i : 10'sd0;
  assign row_qq = round_q ? operand_x_q : 10'sd0;

  // Booth rows, rows_ab for coefficient rail a times sample rail b
  booth_rows #(
    .DIGITS(5),
    .MULTIPLICAND_WIDTH(14),
    .WIDTH(25)
  ) u_rows_ii (
    .multiplier(operand_x_i),
    .negate(1'b0),
    .multiplicand(high_i),
    .rows(rows_ii),
    .last_correction(last_ii)
  );

  booth_rows #(
    .DIGITS(5),
    .MULTIPLICAND_WIDTH(14),
    .WIDTH(25),
    .LAST_CARRY(1'b1)
  ) u_rows_qq (
    .multiplier(operand_x_q),
    .negate(1'b1),
    .multiplicand(high_q),
    .rows(rows_qq),
    .last_correction(last_qq)
  );

  booth_rows #(
    .DIGITS(5),
    .MULTIPLICAND_WIDTH(14),
    .WIDTH(25)
  ) u_rows_iq (
    .multiplier(operand_x_q),
    .negate(1'b0),
    .multiplicand(high_i),
    .rows(rows_iq),
    .last_correction(last_iq)
  );

  booth_rows #(
    .DIGITS(5),
    .MULTIPLICAND_WIDTH(14),
    .WIDTH(25),
    .LAST_CARRY(1'b1)
  ) u_rows_qi (
    .multiplier(operand_x_i),
    .negate(1'b0),
    .multiplicand(high_q),
    .rows(rows_qi),
    .last_correction(last_qi)
  );

  // one carry-save tree per rail
  // The rounding rows wait for the compare, so they go last and the tree takes
  // one of them a level later. The subtracted one is inverted, and its +1
  // shares a row with the last Booth corrections.
  assign terms_i = {
    {{15{~row_qq[9]}}, ~row_qq},
    {{15{row_ii[9]}}, row_ii},
    {15'd0, last_qq, last_ii, 7'd0, 1'b1},
    rows_qq,
    rows_ii
  };
  assign terms_q = {
    {{15{row_qi[9]}}, row_qi},
    {{15{row_iq[9]}}, row_iq},
    {15'd0, last_qi, last_iq, 8'd0},
    rows_qi,
    rows_iq
  };

  carry_save_tree #(
    .ROWS(13),
    .WIDTH(25)
  ) u_tree_i (
    .rows(terms_i),
    .total(total_i)
  );

  carry_save_tree #(
    .ROWS(13),
    .WIDTH(25)
  ) u_tree_q (
    .rows(terms_q),
    .total(total_q)
  );

  // complex product
  clock_gate u_product_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_first <= operand_first;
      product_last <= operand_last;
      product_i <= total_i;
      product_q <= total_q;
    end
  end

  // accumulate
  assign sum_i = (product_first ? 30'sd128 : accumulator_i) + 30'(product_i);
  assign sum_q = (product_first ? 30'sd128 : accumulator_q) + 30'(product_q);

  clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(test_enable),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

  // partial sum
  assign psum_load = product_valid & product_last;

  clock_gate u_psum_gate (
    .clk(clk),
    .enable(psum_load),
    .test_enable(test_enable),
    .gated_clk(psum_clk)
  );

  always_ff @(posedge psum_clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_i <= '0;
      psum_q <= '0;
    end else begin
      psum_i <= saturate(sum_i[29:8]);
      psum_q <= saturate(sum_q[29:8]);
    end
  end

  // stage valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= load;
      product_valid <= operand_valid;
    end
  end

endmodule
