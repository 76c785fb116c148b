module square_sum_check #(
  parameter int                   WIDTH = 12,
  parameter int                   SUM_WIDTH = 25,
  parameter logic [SUM_WIDTH-1:0] OFFSET = '0
) (
  input  logic [WIDTH-1:0]     first,
  input  logic [WIDTH-1:0]     second,
  output logic                 ok,
  output logic [SUM_WIDTH-1:0] sum,
  output logic [SUM_WIDTH-1:0] carry,
  output logic [SUM_WIDTH-1:0] expected
);

  logic signed [SUM_WIDTH-1:0] first_value;
  logic signed [SUM_WIDTH-1:0] second_value;

  // both copies of a value carry the same bits
  square_sum #(
    .WIDTH(WIDTH),
    .SUM_WIDTH(SUM_WIDTH),
    .OFFSET(OFFSET)
  ) u_unit (
    .first({2{first}}),
    .second({2{second}}),
    .sum(sum),
    .carry(carry)
  );

  assign first_value = SUM_WIDTH'(signed'(first));
  assign second_value = SUM_WIDTH'(signed'(second));
  assign expected = OFFSET - first_value * first_value - second_value * second_value;
  assign ok = SUM_WIDTH'(sum + carry) == expected;

endmodule
