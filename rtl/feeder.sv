module feeder (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       core_ready,
  input  logic       sample_valid,
  input  logic [9:0] sample_i,
  input  logic [9:0] sample_q,
  input  logic [8:0] delay,
  input  logic       pop,
  input  logic       overrun_clear,
  output logic       pair_ready,
  output logic [9:0] line0_i,
  output logic [9:0] line0_q,
  output logic [9:0] line1_i,
  output logic [9:0] line1_q,
  output logic       overrun
);

  localparam logic [3:0] STROBE_GAP = 4'd14;

  logic [3:0]  since_accept;
  logic        accept;
  logic        early;
  logic        ring_clk;
  logic [8:0]  write_address;
  logic [9:0]  write_count;
  logic        read_pending;
  logic [8:0]  read_address;
  logic        read_zero;
  logic        read_enable;
  logic        fetch_valid;
  logic        fetch_zero;
  logic        fetch_bank;
  logic        push_pending;
  logic        push_zero;
  logic        push_bank;
  logic [19:0] delayed;
  logic [1:0]  queue_count;
  logic [1:0]  remaining;
  logic        store;
  logic        drop;
  logic        queue_clk;
  logic [19:0] queue [3];

  // strobe acceptance
  assign accept = sample_valid && core_ready && since_accept == STROBE_GAP;
  assign early = sample_valid && core_ready && since_accept != STROBE_GAP;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      since_accept <= STROBE_GAP;
    end else if (accept) begin
      since_accept <= 4'd1;
    end else if (since_accept != STROBE_GAP) begin
      since_accept <= since_accept + 4'd1;
    end
  end

  // ring write pointer and write count
  clock_gate u_ring_gate (
    .clk(clk_core),
    .enable(accept),
    .test_enable(test_enable),
    .gated_clk(ring_clk)
  );

  // the count stops at 512, which is above every delay
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_count <= '0;
    end else begin
      write_address <= write_address + 9'd1;
      if (!write_count[9]) begin
        write_count <= write_count + 10'd1;
      end
    end
  end

  // delayed read in the cycle after the write
  assign read_address = write_address + ~delay;
  assign read_zero = {1'b0, delay} >= write_count;
  assign read_enable = read_pending && !read_zero;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_zero <= 1'b0;
      fetch_bank <= 1'b0;
      push_pending <= 1'b0;
      push_zero <= 1'b0;
      push_bank <= 1'b0;
    end else begin
      read_pending <= accept;
      fetch_valid <= read_pending;
      fetch_zero <= read_zero;
      fetch_bank <= read_address[8];
      push_pending <= fetch_valid;
      push_zero <= fetch_zero;
      push_bank <= fetch_bank;
    end
  end

  // memories and their output registers
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        write_here;
    logic        read_here;
    logic        capture_clk;
    logic [19:0] captured;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_here = accept && write_address[8] == 1'(bank);
    assign read_here = read_enable && read_address[8] == 1'(bank);

    sram_256x32 u_sram (
      .clk(clk_core),
      .men(write_here || read_here),
      .wen(write_here),
      .ren(read_here),
      .addr(read_pending ? read_address[7:0] : write_address[7:0]),
      .din({12'd0, sample_i, sample_q}),
      .dout(read_data)
    );

    // nothing but the macro output may sit in front of this register
    clock_gate u_capture_gate (
      .clk(clk_core),
      .enable(fetch_valid && !fetch_zero && fetch_bank == 1'(bank)),
      .test_enable(test_enable),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= read_data[19:0];
    end
  end

  // waiting queue, entry 0 oldest
  assign delayed = push_zero ? 20'd0 : (push_bank ? g_bank[1].captured : g_bank[0].captured);
  assign remaining = pop ? queue_count - 2'd2 : queue_count;
  assign drop = push_pending && remaining == 2'd3;
  assign store = push_pending && !drop;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= remaining + {1'b0, store};
    end
  end

  clock_gate u_queue_gate (
    .clk(clk_core),
    .enable(push_pending || pop),
    .test_enable(test_enable),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (store && remaining == 2'd0) begin
      queue[0] <= delayed;
    end else if (pop) begin
      queue[0] <= queue[2];
    end
    if (store && remaining == 2'd1) begin
      queue[1] <= delayed;
    end
    if (store && remaining == 2'd2) begin
      queue[2] <= delayed;
    end
  end

  assign pair_ready = queue_count[1];
  assign line0_i = queue[1][19:10];
  assign line0_q = queue[1][9:0];
  assign line1_i = queue[0][19:10];
  assign line1_q = queue[0][9:0];

  // sticky overrun, a new event wins over a clear
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (early || drop) begin
      overrun <= 1'b1;
    end else if (overrun_clear) begin
      overrun <= 1'b0;
    end
  end

endmodule
