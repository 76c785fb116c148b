module prefix_adder_check #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic             ok
);

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] expected_sum;
  logic [WIDTH-1:0] expected_carry;

  prefix_adder #(
    .WIDTH(WIDTH)
  ) u_unit (
    .a(a),
    .b(b),
    .carry_in(carry_in),
    .sum(sum),
    .carry(carry)
  );

  // carry[k] is the carry into bit k
  assign expected_sum = a + b + WIDTH'(carry_in);
  assign expected_carry = a ^ b ^ expected_sum;
  assign ok = sum == expected_sum && carry == expected_carry;

endmodule
