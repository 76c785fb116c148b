`timescale 1ns/1ps
module xcheck_tb;

  localparam real CORE_HALF_NS = 3.5714;
  localparam real HOST_HALF_NS = 10.0;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n;
  logic        hresetn;

  logic        br0_valid = 1'b0;
  logic [9:0]  br0_i = '0;
  logic [9:0]  br0_q = '0;
  logic        br1_valid = 1'b0;
  logic [9:0]  br1_i = '0;
  logic [9:0]  br1_q = '0;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;

  logic        out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [7:0]  scan_out;

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(HOST_HALF_NS) hclk = ~hclk;

  // single-slave bus: the slave's own ready is the bus ready
  merlot_dce dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .br0_valid(br0_valid),
    .br0_i(br0_i),
    .br0_q(br0_q),
    .br1_valid(br1_valid),
    .br1_i(br1_i),
    .br1_q(br1_q),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // output monitor
  bit checking = 1'b0;
  int samples = 0;
  int bad_samples = 0;

  task automatic sample_outputs(input string clock_name);
    string culprits;
    if (!checking) return;
    samples++;
    culprits = "";
    if ((^out_valid) === 1'bx) culprits = {culprits, " out_valid"};
    if ((^out_i) === 1'bx) culprits = {culprits, " out_i"};
    if ((^out_q) === 1'bx) culprits = {culprits, " out_q"};
    if ((^hreadyout) === 1'bx) culprits = {culprits, " hreadyout"};
    if ((^hresp) === 1'bx) culprits = {culprits, " hresp"};
    if ((^hrdata) === 1'bx) culprits = {culprits, " hrdata"};
    if ((^scan_out) === 1'bx) culprits = {culprits, " scan_out"};
    if (culprits != "") begin
      bad_samples++;
      if (bad_samples <= 10) $display("X or Z at %0.3f ns (%s):%s", $realtime, clock_name, culprits);
    end
  endtask

  always @(posedge clk_core) sample_outputs("clk_core rise");
  always @(negedge clk_core) sample_outputs("clk_core fall");
  always @(posedge hclk) sample_outputs("hclk rise");
  always @(negedge hclk) sample_outputs("hclk fall");

  // samples every 14 cycles from a fixed sequence
  logic [15:0] pattern = 16'hace1;
  int strobe_count = 0;

  always @(posedge clk_core) begin
    strobe_count <= (strobe_count == 13) ? 0 : strobe_count + 1;
    pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
    br0_valid <= strobe_count == 13;
    br1_valid <= strobe_count == 13;
    br0_i <= pattern[9:0];
    br0_q <= pattern[15:6];
    br1_i <= ~pattern[9:0];
    br1_q <= {pattern[4:0], pattern[15:11]};
  end

  int outputs = 0;
  int transfers_done = 0;
  int transfers_abandoned = 0;

  always @(posedge clk_core) begin
    if (out_valid === 1'b1) outputs++;
  end

  // bus transfers, abandoned after a time limit so that a stall is not mistaken for a hang
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < 200);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < 200);
    if (hreadyout === 1'b1) transfers_done++;
    else transfers_abandoned++;
  endtask

  initial begin
    #1;
    rst_core_n = 1'b0;
    hresetn = 1'b0;

    // both resets have acted once each clock has run a few edges
    repeat (4) @(posedge hclk);
    checking = 1'b1;
    repeat (6) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    @(negedge clk_core);
    rst_core_n = 1'b1;

    repeat (100) @(posedge hclk);
    transfer(1'b0, 12'h000, 32'h0);
    transfer(1'b0, 12'h010, 32'h0);
    transfer(1'b0, 12'h014, 32'h0);
    transfer(1'b1, 12'h004, 32'h0000_0106);
    transfer(1'b1, 12'h00c, 32'h0002_0001);
    transfer(1'b1, 12'h000, 32'h0000_0000);
    transfer(1'b0, 12'h804, 32'h0);
    transfer(1'b1, 12'h808, 32'h0000_1000);
    transfer(1'b0, 12'h808, 32'h0);
    transfer(1'b0, 12'h002, 32'h0);
    transfer(1'b0, 12'h004, 32'h0);

    // each reset alone, then the run continues
    repeat (150) @(posedge hclk);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (12) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (150) @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    transfer(1'b0, 12'h000, 32'h0);
    transfer(1'b0, 12'h010, 32'h0);

    repeat (250) @(posedge hclk);
    checking = 1'b0;
    $display("xcheck: %0d outputs, %0d bus transfers completed, %0d abandoned", outputs, transfers_done, transfers_abandoned);
    $display("xcheck: %0d samples of the outputs, %0d with X or Z", samples, bad_samples);
    if (samples > 0 && bad_samples == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
