module booth_rows_check #(
  parameter int DIGITS = 5,
  parameter int MULTIPLICAND_WIDTH = 14,
  parameter int WIDTH = 25,
  parameter bit LAST_CARRY = 1'b0
) (
  input  logic [2*DIGITS-1:0]           multiplier,
  input  logic                          negate,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  output logic                          ok,
  output logic [WIDTH-1:0]              total,
  output logic [WIDTH-1:0]              expected
);

  // the caller adds the last correction at column 2 * (DIGITS - 1), one
  // column up with LAST_CARRY
  localparam int CORRECTION = 2 * (DIGITS - 1) + int'(LAST_CARRY);

  logic [DIGITS-1:0][WIDTH-1:0] rows;
  logic                         last_correction;
  logic signed [WIDTH-1:0]      product;

  booth_rows #(
    .DIGITS(DIGITS),
    .MULTIPLICAND_WIDTH(MULTIPLICAND_WIDTH),
    .WIDTH(WIDTH),
    .LAST_CARRY(LAST_CARRY)
  ) u_unit (
    .multiplier(multiplier),
    .negate(negate),
    .multiplicand(multiplicand),
    .rows(rows),
    .last_correction(last_correction)
  );

  always_comb begin
    total = WIDTH'(last_correction) << CORRECTION;
    for (int row = 0; row < DIGITS; row++) begin
      total = total + rows[row];
    end
  end

  // signed product modulo 2^WIDTH
  assign product = WIDTH'(signed'(multiplier)) * WIDTH'(signed'(multiplicand));
  assign expected = negate ? -product : product;
  assign ok = total == expected;

endmodule
