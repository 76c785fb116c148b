module tap_tile #(
  parameter int TAPS = merlot_pkg::TAPS
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        cmd_shift,
  input  logic        cmd_sweep,
  input  logic        cmd_update,
  input  logic        cmd_filter,
  input  logic [11:0] err_i,
  input  logic [11:0] err_q,
  input  logic [3:0]  step,
  input  logic [4:0]  leak,

  input  logic        tap_req,
  input  logic        tap_write,
  input  logic [4:0]  tap_index,
  input  logic        tap_rail,
  input  logic [21:0] tap_wdata,
  output logic [21:0] tap_rdata,

  input  logic [9:0]  line_in0_i,
  input  logic [9:0]  line_in0_q,
  input  logic [9:0]  line_in1_i,
  input  logic [9:0]  line_in1_q,
  output logic [9:0]  line_out0_i,
  output logic [9:0]  line_out0_q,
  output logic [9:0]  line_out1_i,
  output logic [9:0]  line_out1_q,

  output logic [14:0] psum_i,
  output logic [14:0] psum_q,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        scan_in,
  output logic        scan_out
);

  logic              test_enable;

  logic              shift_cmd;
  logic              sweep_cmd;
  logic              port_cmd;

  logic              sweep_clk;
  logic              sweep_update;
  logic              sweep_filter;
  logic [11:0]       sweep_err_i;
  logic [11:0]       sweep_err_q;
  logic [3:0]        sweep_step;
  logic [4:0]        sweep_leak;

  logic              port_clk;
  logic              port_write;
  logic              port_rail;
  logic [21:0]       port_wdata;

  logic              pointer_clk;
  logic [TAPS-1:0]   sweep_pointer;
  logic [TAPS-1:0]   update_pointer;
  logic [TAPS-1:0]   mac_pointer;
  logic [TAPS-1:0]   product_pointer;
  logic [5:0][TAPS-1:0] read_pointer;
  logic [TAPS-1:0][21:0] read_mask_i;
  logic [TAPS-1:0][21:0] read_mask_q;
  logic              sweeping;
  logic [3:0]        lead_near;
  logic [3:0]        lead_far;

  logic [TAPS-1:0]   port_hit;
  logic [TAPS-1:0]   tap_enable;
  logic [TAPS-1:0]   tap_clk;
  logic [TAPS-1:0][21:0] tap_i;
  logic [TAPS-1:0][21:0] tap_q;
  logic [21:0]       selected_i;
  logic [21:0]       selected_q;
  logic [21:0]       read_i;
  logic [21:0]       read_q;
  logic [21:0]       port_value_i;
  logic [21:0]       port_value_q;
  logic [21:0]       next_i;
  logic [21:0]       next_q;

  logic [9:0]        mac_x_i;
  logic [9:0]        mac_x_q;
  logic [9:0]        near_x_i;
  logic [9:0]        near_x_q;
  logic [9:0]        far_x_i;
  logic [9:0]        far_x_q;
  logic [9:0]        follow_x_i;
  logic [9:0]        follow_x_q;

  logic              read_clk;
  logic              psum_load;
  logic [3:0]        loop_edges;
  logic              psum_seen;

  assign test_enable = scan_en | scan_mode;
  assign scan_out = 1'b0;

  // command strobes
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      shift_cmd <= 1'b0;
      sweep_cmd <= 1'b0;
      port_cmd <= 1'b0;
    end else begin
      shift_cmd <= cmd_shift;
      sweep_cmd <= cmd_sweep;
      port_cmd <= tap_req;
    end
  end

  // sweep parameters
  // The parameters are taken at the edge that samples cmd_sweep, so the pin
  // drives this gate's enable directly.
  clock_gate u_sweep_gate (
    .clk(clk_core),
    .enable(cmd_sweep),
    .test_enable(test_enable),
    .gated_clk(sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_update <= 1'b0;
      sweep_filter <= 1'b0;
      sweep_err_i <= '0;
      sweep_err_q <= '0;
      sweep_step <= '0;
      sweep_leak <= '0;
    end else begin
      sweep_update <= cmd_update;
      sweep_filter <= cmd_filter;
      sweep_err_i <= err_i;
      sweep_err_q <= err_q;
      sweep_step <= step;
      sweep_leak <= leak;
    end
  end

  // update operand select
  // Decoded from the pins as the sweep is taken, so that the first update
  // product sees a register in place of the filter flag's fanout.
  (* keep *)
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lead_near <= '0;
      lead_far <= '0;
    end else begin
      lead_near <= {4{cmd_sweep & ~cmd_filter}};
      lead_far <= {4{cmd_sweep & cmd_filter}};
    end
  end

  // tap port request
  clock_gate u_port_gate (
    .clk(clk_core),
    .enable(tap_req),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_write <= 1'b0;
      port_rail <= 1'b0;
      port_wdata <= '0;
    end else begin
      port_write <= tap_write;
      port_rail <= tap_rail;
      port_wdata <= tap_wdata;
    end
  end

  // sweep pointers, bit k set in the cycle before tap k is written
  assign sweeping = |sweep_pointer;

  clock_gate u_pointer_gate (
    .clk(clk_core),
    .enable(sweep_cmd | sweeping),
    .test_enable(test_enable),
    .gated_clk(pointer_clk)
  );

  // The read select has its own copies of the sweep pointer, one for each
  // group of eight bits of a rail, and keep stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pointer <= '0;
      update_pointer <= '0;
      mac_pointer <= '0;
      read_pointer <= '0;
    end else begin
      sweep_pointer <= {sweep_pointer[TAPS-2:0], sweep_cmd};
      update_pointer <= {update_pointer[TAPS-2:0], sweep_cmd & sweep_update};
      mac_pointer <= {mac_pointer[TAPS-2:0], sweep_cmd & sweep_filter};
      read_pointer <= {6{sweep_pointer[TAPS-2:0], sweep_cmd}};
    end
  end

  // update products lead the tap writes by one edge
  assign product_pointer = {update_pointer[TAPS-2:0], sweep_cmd & sweep_update};

  delay_line #(
    .TAPS(TAPS)
  ) u_line (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .shift(shift_cmd),
    .in0_i(line_in0_i),
    .in0_q(line_in0_q),
    .in1_i(line_in1_i),
    .in1_q(line_in1_q),
    .out0_i(line_out0_i),
    .out0_q(line_out0_q),
    .out1_i(line_out1_i),
    .out1_q(line_out1_q),
    .mac_select(mac_pointer),
    .mac_i(mac_x_i),
    .mac_q(mac_x_q),
    .product_offset(sweep_filter),
    .product_select(product_pointer[TAPS-2:0]),
    .near_i(near_x_i),
    .near_q(near_x_q),
    .far_i(far_x_i),
    .far_q(far_x_q),
    .follow_i(follow_x_i),
    .follow_q(follow_x_q)
  );

  // tap reads
  // The port's tap is decoded from the pins with the request.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      port_hit <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        port_hit[k] <= tap_req && tap_index == 5'(k);
      end
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_mask
    for (genvar b = 0; b < 22; b++) begin : g_bit
      assign read_mask_i[k][b] = read_pointer[b / 8][k];
      assign read_mask_q[k][b] = read_pointer[3 + b / 8][k];
    end
  end

  always_comb begin
    selected_i = '0;
    selected_q = '0;
    read_i = '0;
    read_q = '0;
    for (int k = 0; k < TAPS; k++) begin
      selected_i |= tap_i[k] & read_mask_i[k];
      selected_q |= tap_q[k] & read_mask_q[k];
      read_i |= tap_i[k] & {22{port_hit[k]}};
      read_q |= tap_q[k] & {22{port_hit[k]}};
    end
  end

  // a port write keeps the other rail of the tap
  assign port_value_i = port_rail ? read_i : port_wdata;
  assign port_value_q = port_rail ? port_wdata : read_q;

  tap_update u_update (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .product_load(|product_pointer),
    .lead_near(lead_near),
    .lead_far(lead_far),
    .err_i(sweep_err_i),
    .err_q(sweep_err_q),
    .near_i(near_x_i),
    .near_q(near_x_q),
    .far_i(far_x_i),
    .far_q(far_x_q),
    .follow_i(follow_x_i),
    .follow_q(follow_x_q),
    .capture(sweep_cmd),
    .step(sweep_step),
    .leak(sweep_leak),
    .adapt(|update_pointer),
    .leak_on(sweep_update & (sweep_leak != 5'd0)),
    .port_on(port_cmd & port_write),
    .port_i(port_value_i),
    .port_q(port_value_q),
    .tap_i(selected_i),
    .tap_q(selected_q),
    .next_i(next_i),
    .next_q(next_q)
  );

  // taps
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic [21:0] weight_i;
    logic [21:0] weight_q;

    assign tap_enable[k] = update_pointer[k] | (port_hit[k] & port_write);

    clock_gate u_gate (
      .clk(clk_core),
      .enable(tap_enable[k]),
      .test_enable(test_enable),
      .gated_clk(tap_clk[k])
    );

    always_ff @(posedge tap_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        weight_i <= '0;
        weight_q <= '0;
      end else begin
        weight_i <= next_i;
        weight_q <= next_q;
      end
    end

    assign tap_i[k] = weight_i;
    assign tap_q[k] = weight_q;
  end

  // read data
  clock_gate u_read_gate (
    .clk(clk_core),
    .enable(port_cmd & ~port_write),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_rdata <= '0;
    end else begin
      tap_rdata <= port_rail ? read_q : read_i;
    end
  end

  tap_mac u_mac (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .load(|mac_pointer),
    .first(mac_pointer[0]),
    .last(mac_pointer[TAPS-1]),
    .coef_i(next_i[21:7]),
    .coef_q(next_q[21:7]),
    .x_i(mac_x_i),
    .x_q(mac_x_q),
    .psum_load(psum_load),
    .psum_i(psum_i),
    .psum_q(psum_q)
  );

  // schedule checks
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      loop_edges <= '0;
      psum_seen <= 1'b0;
    end else begin
      if (psum_load) begin
        loop_edges <= 4'd1;
        psum_seen <= 1'b1;
      end else if (loop_edges != 4'd15) begin
        loop_edges <= loop_edges + 4'd1;
      end
      if (update_pointer[0] && psum_seen) begin
        assert (loop_edges <= 4'd12);
      end
      assert (!(port_cmd && sweeping));
      assert (!(shift_cmd && (sweep_cmd || sweeping)));
      // The next sweep command replaces the sweep parameters, so it must not
      // come before the last tap write of the running sweep.
      assert (!(sweep_cmd && sweeping));
    end
  end

endmodule
