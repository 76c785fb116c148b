module carry_save_reduce_check #(
  parameter int ROWS = 7,
  parameter int WIDTH = 27
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic                       steps_ok
);

  `include "carry_save_levels.svh"

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  carry_save_reduce #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_unit (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

  assign steps_ok = u_unit.stage[0] == rows && &level_ok && WIDTH'(sum + carry) == last_sum;

endmodule
