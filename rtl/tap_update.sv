module tap_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               product_load,
  input  logic [3:0]         lead_near,
  input  logic [3:0]         lead_far,
  input  logic signed [11:0] err_i,
  input  logic signed [11:0] err_q,
  input  logic signed [9:0]  near_i,
  input  logic signed [9:0]  near_q,
  input  logic signed [9:0]  far_i,
  input  logic signed [9:0]  far_q,
  input  logic signed [9:0]  follow_i,
  input  logic signed [9:0]  follow_q,

  input  logic               capture,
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
  logic               pick_clk;
  logic [3:0]         step_coarse;
  logic [3:0]         step_fine;
  logic [3:0]         leak_coarse;
  logic [7:0]         leak_fine;
  logic               port_only;
  logic [22:0]        scaled_i;
  logic [22:0]        scaled_q;
  logic [22:0]        addend_i;
  logic [22:0]        addend_q;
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

  function automatic logic [22:0] scaled(
    input logic [22:0] product,
    input logic [3:0]  coarse_pick,
    input logic [3:0]  fine_pick
  );
    logic [22:0] coarse;
    logic [22:0] fine;

    // product >>> step in steps of 4 and 1
    for (int j = 0; j < 23; j++) begin
      coarse[j] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        coarse[j] |= coarse_pick[c] & product[j + 4 * c > 22 ? 22 : j + 4 * c];
      end
    end
    for (int j = 0; j < 23; j++) begin
      fine[j] = 1'b0;
      for (int f = 0; f < 4; f++) begin
        fine[j] |= fine_pick[f] & coarse[j + f > 22 ? 22 : j + f];
      end
    end
    scaled = fine;
  endfunction

  function automatic logic [21:0] updated(
    input logic [21:0] weight,
    input logic [22:0] addend,
    input logic [3:0]  coarse_pick,
    input logic [7:0]  fine_pick
  );
    logic [21:0] coarse;
    logic [21:0] decay;
    logic [23:0] first;
    logic [23:0] second;
    logic [23:0] third;
    logic [23:0] half;
    logic [23:0] partial;
    logic [22:0] majority;
    logic [23:0] carry;
    logic [23:0] generates;
    logic [23:0] propagates;
    logic [23:0] group_generate;
    logic [23:0] group_propagate;
    logic [21:0] sum;
    logic [1:0]  fits;
    logic [1:0]  negative;
    logic [2:0]  top;
    logic        ripple;
    logic        top_carry;
    logic        top_fits;
    logic        top_negative;

    // weight >>> leak in steps of 8 and 1
    for (int j = 0; j < 22; j++) begin
      coarse[j] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        coarse[j] |= coarse_pick[c] & weight[j + 8 * c > 21 ? 21 : j + 8 * c];
      end
    end
    for (int j = 0; j < 22; j++) begin
      decay[j] = 1'b0;
      for (int f = 0; f < 8; f++) begin
        decay[j] |= fine_pick[f] & coarse[j + f > 21 ? 21 : j + f];
      end
    end

    // carry-save weight - decay + addend
    // The decay comes last, so it enters only the final level.
    first = {{2{weight[21]}}, weight};
    second = ~{{2{decay[21]}}, decay};
    third = {addend[22], addend};
    half = first ^ third;
    partial = half ^ second;
    majority = (first[22:0] & third[22:0]) | (half[22:0] & second[22:0]);
    carry = {majority, 1'b1};

    // Kogge-Stone carries
    generates = partial & carry;
    propagates = partial ^ carry;
    group_generate = generates;
    group_propagate = propagates;
    for (int distance = 1; distance < 24; distance *= 2) begin
      for (int j = 23; j >= distance; j--) begin
        group_generate[j] = group_generate[j] | (group_propagate[j] & group_generate[j - distance]);
        group_propagate[j] = group_propagate[j] & group_propagate[j - distance];
      end
    end
    sum = propagates[21:0] ^ {group_generate[20:0], 1'b0};

    // saturation from the top three bits for either carry into bit 21
    for (int carry_in = 0; carry_in < 2; carry_in++) begin
      ripple = carry_in == 1;
      for (int j = 0; j < 3; j++) begin
        top[j] = propagates[21 + j] ^ ripple;
        ripple = generates[21 + j] | (propagates[21 + j] & ripple);
      end
      fits[carry_in] = top == 3'b000 || top == 3'b111;
      negative[carry_in] = top[2];
    end
    top_carry = group_generate[20];
    top_fits = top_carry ? fits[1] : fits[0];
    top_negative = top_carry ? negative[1] : negative[0];

    if (top_fits) begin
      updated = sum;
    end else if (top_negative) begin
      updated = 22'h200000;
    end else begin
      updated = 22'h1FFFFF;
    end
  endfunction

  // error times conjugate sample
  // The operand register holds the following sample, so the first product of a
  // sweep takes its sample from entry 0 or 2 of the line. The lead selects are
  // one-hot copies decoded with the sweep command, each serving five bits of a
  // rail.
  always_comb begin
    for (int b = 0; b < 10; b++) begin
      sample_i[b] = (near_i[b] & lead_near[b / 5]) | (far_i[b] & lead_far[b / 5])
        | (operand_i[b] & ~(lead_near[b / 5] | lead_far[b / 5]));
      sample_q[b] = (near_q[b] & lead_near[2 + b / 5]) | (far_q[b] & lead_far[2 + b / 5])
        | (operand_q[b] & ~(lead_near[2 + b / 5] | lead_far[2 + b / 5]));
    end
  end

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

  // shift amounts, decoded one-hot for the sweep
  // They load one edge after the sweep parameters, still ahead of tap 0.
  clock_gate u_pick_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_coarse <= '0;
      step_fine <= '0;
      leak_coarse <= '0;
      leak_fine <= '0;
    end else begin
      step_coarse <= 4'b0001 << step[3:2];
      step_fine <= 4'b0001 << step[1:0];
      leak_coarse <= leak_on ? 4'b0001 << leak[4:3] : 4'b0000;
      leak_fine <= 8'b00000001 << leak[2:0];
    end
  end

  // third operand: scaled product in a sweep, port data otherwise
  assign port_only = port_on & ~adapt;
  assign scaled_i = scaled(product_i, step_coarse, step_fine);
  assign scaled_q = scaled(product_q, step_coarse, step_fine);
  assign addend_i = (scaled_i & {23{adapt}}) | ({port_i[21], port_i} & {23{port_only}});
  assign addend_q = (scaled_q & {23{adapt}}) | ({port_q[21], port_q} & {23{port_only}});

  assign next_i = updated(tap_i, addend_i, leak_coarse, leak_fine);
  assign next_q = updated(tap_q, addend_q, leak_coarse, leak_fine);

endmodule
