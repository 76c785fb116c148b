module combiner (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        capture,
  input  logic [89:0] psum_i,
  input  logic [89:0] psum_q,
  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  logic        captured;
  logic        capture_clk;
  logic        output_clk;
  logic [89:0] held_i;
  logic [89:0] held_q;

  // rounding constant is one more operand of the adder tree, not a second adder
  function automatic logic [11:0] combine(input logic [89:0] sums);
    logic signed [17:0] total;
    logic signed [14:0] scaled;
    total = 18'(signed'(sums[14:0]))
          + 18'(signed'(sums[29:15]))
          + 18'(signed'(sums[44:30]))
          + 18'(signed'(sums[59:45]))
          + 18'(signed'(sums[74:60]))
          + 18'(signed'(sums[89:75]))
          + 18'sd4;
    scaled = 15'(total >>> 3);
    if (!scaled[14] && scaled[13:11] != 3'b000) begin
      return 12'h7ff;
    end
    if (scaled[14] && scaled[13:11] != 3'b111) begin
      return 12'h800;
    end
    return scaled[11:0];
  endfunction

  // strobes
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      captured <= capture;
      out_valid <= captured;
    end
  end

  // partial sums at A+1
  clock_gate u_gate_capture (
    .clk(clk_core),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_i <= psum_i;
    held_q <= psum_q;
  end

  // output register at A+2
  clock_gate u_gate_output (
    .clk(clk_core),
    .enable(captured),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= combine(held_i);
      out_q <= combine(held_q);
    end
  end

endmodule
