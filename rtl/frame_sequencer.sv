module frame_sequencer
  import merlot_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [1:0]  pair_ready,
  input  logic        adapt,

  input  logic        tap_issue,
  input  logic        tap_issue_write,
  input  logic [2:0]  tap_issue_tile,
  input  logic [4:0]  tap_issue_index,
  input  logic        tap_issue_rail,
  input  logic [21:0] tap_issue_data,
  output logic        tap_grant,

  output logic        cmd_shift,
  output logic        cmd_sweep,
  output logic        cmd_update,
  output logic        cmd_filter,
  output logic [5:0]  tap_req,
  output logic        tap_write,
  output logic [4:0]  tap_index,
  output logic        tap_rail,
  output logic [21:0] tap_wdata,

  output logic        pop,
  output logic        capture,
  output logic        apply_point
);

  // age counts the edges since cmd_sweep was loaded (edge T0-3), so
  // with a filtering sweep the edge A is loaded when age is TAPS+3
  localparam logic [5:0] AGE_SHIFT = 6'(TAPS);
  localparam logic [5:0] AGE_CAPTURE = 6'(TAPS + 3);
  localparam logic [5:0] AGE_APPLY = 6'(TAPS + 5);
  localparam logic [5:0] AGE_OWED = 6'(TAPS + 6);
  localparam logic [5:0] AGE_FUSED = 6'(TAPS + 7);
  localparam logic [5:0] AGE_FRAME_DONE = 6'(TAPS + 8);
  localparam logic [5:0] AGE_SWEEP_DONE = 6'(TAPS + 2);
  localparam logic [5:0] AGE_LATE = 6'(TAPS + 12);
  localparam logic [5:0] AGE_LIMIT = '1;

  logic [5:0] age;
  logic       filter_last;
  logic       owed;
  logic       shift_pending;
  logic       shift_go;
  logic       sweep_go;
  logic       late_go;
  logic       quiet;
  logic       tap_clk;

  // decisions for the next edge
  assign shift_go = &pair_ready && !shift_pending && age >= AGE_SHIFT && !(owed && age >= AGE_LATE);
  assign sweep_go = shift_pending && (!filter_last || age >= AGE_FUSED);
  assign late_go = owed && !shift_pending && age == AGE_LATE;

  // frame state
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      age <= AGE_LIMIT;
      filter_last <= 1'b0;
      owed <= 1'b0;
      shift_pending <= 1'b0;
    end else begin
      if (sweep_go || late_go) begin
        age <= '0;
        filter_last <= sweep_go;
      end else if (age != AGE_LIMIT) begin
        age <= age + 6'd1;
      end

      // the error stage samples the same adapt bit at A+3
      if (filter_last && age == AGE_OWED) begin
        owed <= adapt;
      end else if (sweep_go || late_go) begin
        owed <= 1'b0;
      end

      if (shift_go) begin
        shift_pending <= 1'b1;
      end else if (sweep_go) begin
        shift_pending <= 1'b0;
      end
    end
  end

  // tile commands and frame strobes
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cmd_shift <= 1'b0;
      cmd_sweep <= 1'b0;
      cmd_update <= 1'b0;
      cmd_filter <= 1'b0;
      pop <= 1'b0;
      capture <= 1'b0;
    end else begin
      cmd_shift <= shift_go;
      cmd_sweep <= sweep_go || late_go;
      cmd_update <= (sweep_go && owed) || late_go;
      cmd_filter <= sweep_go;
      pop <= cmd_shift;
      capture <= filter_last && age == AGE_CAPTURE;
    end
  end

  // application points
  assign quiet = !owed && !shift_pending && age >= (filter_last ? AGE_FRAME_DONE : AGE_SWEEP_DONE);
  assign apply_point = (filter_last && age == AGE_APPLY) || quiet;

  // tap port
  assign tap_grant = age >= AGE_SHIFT;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tap_req <= '0;
    end else begin
      tap_req <= tap_issue ? 6'(7'd1 << tap_issue_tile) : 6'd0;
    end
  end

  clock_gate u_tap_gate (
    .clk(clk_core),
    .enable(tap_issue),
    .test_enable(test_enable),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_write <= tap_issue_write;
    tap_index <= tap_issue_index;
    tap_rail <= tap_issue_rail;
    tap_wdata <= tap_issue_data;
  end

endmodule
