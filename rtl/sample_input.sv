module sample_input (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       valid_in,
  input  logic [9:0] i_in,
  input  logic [9:0] q_in,
  output logic       valid,
  output logic [9:0] sample_i,
  output logic [9:0] sample_q
);

  logic data_clk;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_in;
    end
  end

  clock_gate u_data_gate (
    .clk(clk_core),
    .enable(valid_in),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    sample_i <= i_in;
    sample_q <= q_in;
  end

endmodule
