  function automatic int rows_after(input int levels);
    int count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] last_sum;
  logic [LEVELS:0] level_ok;

  // sum kept by every level
  // The result is not compared with the sum of the rows in one step,
  // because SAT sweeping finds no common points between a carry-save tree
  // and a chain of adders. Each level is proved to keep the sum of its rows
  // instead. The sums on either side of a level are formed group by group,
  // which lets the sweep match each group's a + b + c with its sum and carry
  // rows.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] entering;
    logic [WIDTH-1:0] leaving;

    always_comb begin
      entering = '0;
      leaving = '0;
      for (int group = 0; group < GROUPS; group++) begin
        entering = entering + (u_unit.stage[level][3*group] + u_unit.stage[level][3*group+1]
                               + u_unit.stage[level][3*group+2]);
        leaving = leaving + (u_unit.stage[level+1][2*group] + u_unit.stage[level+1][2*group+1]);
      end
      for (int row = 3 * GROUPS; row < COUNT; row++) begin
        entering = entering + u_unit.stage[level][row];
        leaving = leaving + u_unit.stage[level+1][row-GROUPS];
      end
    end

    assign level_ok[level] = entering == leaving;
  end

  // spare bit, for a tree without levels
  assign level_ok[LEVELS] = 1'b1;

  // sum of the rows left after the last level
  always_comb begin
    last_sum = '0;
    for (int row = 0; row < rows_after(LEVELS); row++) begin
      last_sum = last_sum + u_unit.stage[LEVELS][row];
    end
  end
