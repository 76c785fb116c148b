module booth_rows #(
  parameter int DIGITS = 5,
  parameter int MULTIPLICAND_WIDTH = 14,
  parameter int WIDTH = 25,
  parameter bit LAST_CARRY = 1'b0
) (
  input  logic [2*DIGITS-1:0]           multiplier,
  input  logic                          negate,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  output logic [DIGITS-1:0][WIDTH-1:0]  rows,
  output logic                          last_correction
);

  localparam int M = MULTIPLICAND_WIDTH;
  localparam int LAST = DIGITS - 1;

  logic [2*DIGITS:0]      padded;
  logic [M+1:0]           extended;
  logic [DIGITS-1:0]      negative;
  logic [DIGITS-1:0][M:0] picked;
  logic [DIGITS-1:0]      lowest;

  assign padded = {multiplier, 1'b0};
  assign extended = {multiplicand[M-1], multiplicand, 1'b0};

  // recoded digits
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] triplet;
    logic       one;
    logic       two;

    assign triplet = padded[2*k+2:2*k];
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negative[k] = triplet[2] ^ negate;

    for (genvar j = 0; j <= M; j++) begin : g_pick
      assign picked[k][j] = ((one & extended[j+1]) | (two & extended[j])) ^ negative[k];
    end
  end

  // corrections
  // A row inverted for a negative digit needs +1 at its lowest column, and
  // that bit goes into the free column of the next row. The last row's
  // correction is left to the caller. With LAST_CARRY the last row keeps its
  // lowest bit uninverted and the difference moves one column up, since
  // (p ^ n) + n = p + 2 (n & ~p), which frees the column for another product.
  for (genvar k = 0; k < LAST; k++) begin : g_lowest
    assign lowest[k] = picked[k][0];
  end

  if (LAST_CARRY) begin : g_carry_up
    logic uninverted;

    assign uninverted = picked[LAST][0] ^ negative[LAST];
    assign lowest[LAST] = uninverted;
    assign last_correction = negative[LAST] & ~uninverted;
  end else begin : g_negative
    assign lowest[LAST] = picked[LAST][0];
    assign last_correction = negative[LAST];
  end

  // row placement
  // The sign extensions of all rows are folded into constant ones: row 0
  // ends in ~s s s, the others in 1 ~s, and the last row also fills the top
  // columns.
  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      if (column == 2 * k) begin : g_low_bit
        assign rows[k][column] = lowest[k];
      end else if (column > 2 * k && column < 2 * k + M) begin : g_body
        assign rows[k][column] = picked[k][column-2*k];
      end else if (column == 2 * k + M) begin : g_sign
        assign rows[k][column] = k == 0 ? picked[k][M] : ~picked[k][M];
      end else if (k == 0 && column == M + 1) begin : g_sign_copy
        assign rows[k][column] = picked[k][M];
      end else if (k == 0 && column == M + 2) begin : g_sign_top
        assign rows[k][column] = ~picked[k][M];
      end else if (k > 0 && column == 2 * k + M + 1) begin : g_one
        assign rows[k][column] = 1'b1;
      end else if (k == LAST && column > 2 * k + M + 1) begin : g_fill
        assign rows[k][column] = 1'b1;
      end else if (k > 0 && column == 2 * k - 2) begin : g_correction
        assign rows[k][column] = negative[k-1];
      end else begin : g_empty
        assign rows[k][column] = 1'b0;
      end
    end
  end

endmodule
