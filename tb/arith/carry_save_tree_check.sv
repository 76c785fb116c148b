module carry_save_tree_check #(
  parameter int ROWS = 13,
  parameter int WIDTH = 25
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic                       steps_ok
);

  `include "carry_save_levels.svh"

  logic [WIDTH-1:0] total;

  carry_save_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_unit (
    .rows(rows),
    .total(total)
  );

  assign steps_ok = u_unit.stage[0] == rows && &level_ok && total == last_sum;

endmodule
