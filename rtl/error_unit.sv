module error_unit
  import merlot_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [11:0] y_i,
  input  logic [11:0] y_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t        cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] err_i,
  output logic [11:0] err_q
);

  logic               stage_valid;
  logic               stage_clk;
  logic               error_clk;
  logic               parity;
  logic               stage_cma;
  logic               stage_rail_q;
  logic signed [11:0] stage_y_i;
  logic signed [11:0] stage_y_q;
  logic signed [14:0] stage_value;

  logic               decide_q;
  logic signed [11:0] decided;
  logic signed [13:0] level;
  logic signed [13:0] difference;
  logic [5:0][24:0]   square_rows_i;
  logic [5:0][24:0]   square_rows_q;
  logic               square_last_i;
  logic               square_last_q;
  logic [13:0][24:0]  modulus_terms;
  logic signed [24:0] modulus;
  logic [5:0][26:0]   scale_rows_i;
  logic [5:0][26:0]   scale_rows_q;
  logic               scale_last_i;
  logic               scale_last_q;
  logic signed [26:0] product_i;
  logic signed [26:0] product_q;
  logic signed [11:0] decision_error;

  function automatic logic signed [11:0] saturate(input logic signed [17:0] value);
    if (!value[17] && value[16:11] != 6'b000000) begin
      return 12'sh7ff;
    end
    if (value[17] && value[16:11] != 6'b111111) begin
      return 12'sh800;
    end
    return value[11:0];
  endfunction

  // decision-directed difference
  assign decide_q = parity != cfg.phase;
  assign decided = decide_q ? signed'(y_q) : signed'(y_i);
  assign level = signed'({3'b000, cfg.dd_level});
  assign difference = (decided[11] ? -level : level) - 14'(decided);

  // constant modulus: R - floor(Q / 1024) is taken as floor((1024 R + 1023 - Q) / 1024)
  // so that the radius enters the same tree as the two negated squares
  booth_rows #(
    .DIGITS(6),
    .MULTIPLICAND_WIDTH(12),
    .WIDTH(25)
  ) u_square_i (
    .multiplier(y_i),
    .negate(1'b1),
    .multiplicand(y_i),
    .rows(square_rows_i),
    .last_correction(square_last_i)
  );

  booth_rows #(
    .DIGITS(6),
    .MULTIPLICAND_WIDTH(12),
    .WIDTH(25),
    .LAST_CARRY(1'b1)
  ) u_square_q (
    .multiplier(y_q),
    .negate(1'b1),
    .multiplicand(y_q),
    .rows(square_rows_q),
    .last_correction(square_last_q)
  );

  assign modulus_terms = {
    {3'b000, cfg.cma_radius, 10'h3ff},
    {13'd0, square_last_q, square_last_i, 10'd0},
    square_rows_q,
    square_rows_i
  };

  carry_save_tree #(
    .ROWS(14),
    .WIDTH(25)
  ) u_modulus_tree (
    .rows(modulus_terms),
    .total(modulus)
  );

  // stage 1 at A+3
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= start;
    end
  end

  clock_gate u_gate_stage (
    .clk(clk_core),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= ~parity;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_cma <= cfg.cma;
    stage_rail_q <= decide_q;
    stage_y_i <= y_i;
    stage_y_q <= y_q;
    stage_value <= cfg.cma ? 15'(modulus >>> 10) : 15'(difference);
  end

  // stage 2 at A+4
  booth_rows #(
    .DIGITS(6),
    .MULTIPLICAND_WIDTH(15),
    .WIDTH(27)
  ) u_scale_i (
    .multiplier(stage_y_i),
    .negate(1'b0),
    .multiplicand(stage_value),
    .rows(scale_rows_i),
    .last_correction(scale_last_i)
  );

  booth_rows #(
    .DIGITS(6),
    .MULTIPLICAND_WIDTH(15),
    .WIDTH(27)
  ) u_scale_q (
    .multiplier(stage_y_q),
    .negate(1'b0),
    .multiplicand(stage_value),
    .rows(scale_rows_q),
    .last_correction(scale_last_q)
  );

  carry_save_tree #(
    .ROWS(7),
    .WIDTH(27)
  ) u_scale_tree_i (
    .rows({{16'd0, scale_last_i, 10'd0}, scale_rows_i}),
    .total(product_i)
  );

  carry_save_tree #(
    .ROWS(7),
    .WIDTH(27)
  ) u_scale_tree_q (
    .rows({{16'd0, scale_last_q, 10'd0}, scale_rows_q}),
    .total(product_q)
  );

  assign decision_error = saturate(18'(stage_value) <<< 1);

  clock_gate u_gate_error (
    .clk(clk_core),
    .enable(stage_valid),
    .test_enable(test_enable),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_i <= '0;
      err_q <= '0;
    end else begin
      if (stage_cma) begin
        err_i <= saturate(18'(product_i >>> 9));
        err_q <= saturate(18'(product_q >>> 9));
      end else begin
        err_i <= stage_rail_q ? 12'sd0 : decision_error;
        err_q <= stage_rail_q ? decision_error : 12'sd0;
      end
    end
  end

endmodule
