module tile_tb;

  import merlot_pkg::*;
  import merlot_model::*;

  localparam int ENTRIES = TAPS + 2;
  localparam int LOOP_LIMIT = 12;
  localparam int ERROR_LIMIT = 20;
  localparam int DRAIN_EDGES = TAPS + 8;

  localparam int KIND_FILTER = 0;
  localparam int KIND_FUSED = 1;
  localparam int KIND_UPDATE = 2;

  typedef struct {
    int     start;
    bit     update;
    bit     filter;
    longint error_i;
    longint error_q;
    int     step;
    int     leak;
  } sweep_t;

  typedef struct {
    int     load_edge;
    int     start;
    longint value_i;
    longint value_q;
  } psum_t;

  typedef struct {
    bit     write;
    int     index;
    int     rail;
    longint data;
  } access_t;

  // ports of the tile
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        cmd_shift = 1'b0;
  logic        cmd_sweep = 1'b0;
  logic        cmd_update = 1'b0;
  logic        cmd_filter = 1'b0;
  logic [11:0] err_i = '0;
  logic [11:0] err_q = '0;
  logic [3:0]  step = '0;
  logic [4:0]  leak = '0;
  logic        tap_req = 1'b0;
  logic        tap_write = 1'b0;
  logic [4:0]  tap_index = '0;
  logic        tap_rail = 1'b0;
  logic [21:0] tap_wdata = '0;
  logic [21:0] tap_rdata;
  logic [9:0]  line_in0_i = '0;
  logic [9:0]  line_in0_q = '0;
  logic [9:0]  line_in1_i = '0;
  logic [9:0]  line_in1_q = '0;
  logic [9:0]  line_out0_i;
  logic [9:0]  line_out0_q;
  logic [9:0]  line_out1_i;
  logic [9:0]  line_out1_q;
  logic [14:0] psum_i;
  logic [14:0] psum_q;
  logic        scan_out;

  tap_tile dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .cmd_shift   (cmd_shift),
    .cmd_sweep   (cmd_sweep),
    .cmd_update  (cmd_update),
    .cmd_filter  (cmd_filter),
    .err_i       (err_i),
    .err_q       (err_q),
    .step        (step),
    .leak        (leak),
    .tap_req     (tap_req),
    .tap_write   (tap_write),
    .tap_index   (tap_index),
    .tap_rail    (tap_rail),
    .tap_wdata   (tap_wdata),
    .tap_rdata   (tap_rdata),
    .line_in0_i  (line_in0_i),
    .line_in0_q  (line_in0_q),
    .line_in1_i  (line_in1_i),
    .line_in1_q  (line_in1_q),
    .line_out0_i (line_out0_i),
    .line_out0_q (line_out0_q),
    .line_out1_i (line_out1_i),
    .line_out1_q (line_out1_q),
    .psum_i      (psum_i),
    .psum_q      (psum_q),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (1'b0),
    .scan_out    (scan_out)
  );

  // clock
  real core_period = 7.1428;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // run settings
  string test_name = "random";
  int run_edges = 40000;
  int sweep_weight[3];
  int gap_limit = 12;
  int access_percent = 30;
  int reset_permille = 0;
  int wide_percent = 20;

  // bench state
  int errors = 0;
  int edge_number = 0;

  // reference state after the last edge
  int          entry_i[ENTRIES];
  int          entry_q[ENTRIES];
  longint      weight[TAPS][2];
  int          weight_edge[TAPS][2];
  bit          weight_written[TAPS][2];
  longint      expect_psum[2];
  int          psum_edge;
  int          psum_start;
  longint      expect_rdata;
  int          rdata_edge;
  string       rdata_source;
  bit          shift_due;
  bit          access_due;
  access_t     access_taken;
  sweep_t      sweeps[$];
  psum_t       loads[$];

  // stimulus state
  bit          last_valid;
  int          last_start;
  bit          last_filter;
  bit          filtered;
  bit          planned;
  sweep_t      plan;
  int          plan_shifts[$];
  access_t     accesses[$];
  int          reset_edges;

  // tallies
  int count_sweeps[3];
  int count_shifts;
  int count_writes;
  int count_reads;
  int count_readbacks;
  int count_loads;
  int count_saturated;
  int count_plain;
  int count_resets;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s: %s (after edge %0d, %.1f ns)", test_name, text, edge_number - 1, $realtime);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // reference model
  function automatic void model_reset();
    for (int k = 0; k < ENTRIES; k++) begin
      entry_i[k] = 0;
      entry_q[k] = 0;
    end
    for (int k = 0; k < TAPS; k++) begin
      for (int rail = 0; rail < 2; rail++) begin
        weight[k][rail] = 0;
        weight_edge[k][rail] = edge_number;
        weight_written[k][rail] = 1'b0;
      end
    end
    expect_psum[0] = 0;
    expect_psum[1] = 0;
    psum_edge = edge_number;
    psum_start = -1;
    expect_rdata = 0;
    rdata_edge = edge_number;
    rdata_source = "reset";
    shift_due = 1'b0;
    access_due = 1'b0;
    sweeps.delete();
    loads.delete();
  endfunction

  // every tap of one sweep, with the line as it stands from T0 - 1 to the end
  function automatic void model_sweep(sweep_t sweep);
    longint product[2];
    longint leakage;
    longint accumulator[2];
    longint coefficient_i;
    longint coefficient_q;
    psum_t load;
    int x_i;
    int x_q;

    accumulator[0] = 128;
    accumulator[1] = 128;
    for (int k = 0; k < TAPS; k++) begin
      if (sweep.update) begin
        x_i = sweep.filter ? entry_i[k + 2] : entry_i[k];
        x_q = sweep.filter ? entry_q[k + 2] : entry_q[k];
        product[0] = sweep.error_i * x_i + sweep.error_q * x_q;
        product[1] = sweep.error_q * x_i - sweep.error_i * x_q;
        for (int rail = 0; rail < 2; rail++) begin
          leakage = (sweep.leak == 0) ? 0 : (weight[k][rail] >>> sweep.leak);
          weight[k][rail] = saturate(weight[k][rail] - leakage + (product[rail] >>> sweep.step), TAP_BITS);
          weight_edge[k][rail] = sweep.start + 2 + k;
          weight_written[k][rail] = 1'b0;
        end
      end
      if (sweep.filter) begin
        coefficient_i = coefficient(weight[k][0]);
        coefficient_q = coefficient(weight[k][1]);
        accumulator[0] += coefficient_i * entry_i[k] - coefficient_q * entry_q[k];
        accumulator[1] += coefficient_i * entry_q[k] + coefficient_q * entry_i[k];
      end
    end

    if (sweep.filter) begin
      load.load_edge = sweep.start + TAPS + 3;
      load.start = sweep.start;
      load.value_i = saturate(accumulator[0] >>> 8, PSUM_BITS);
      load.value_q = saturate(accumulator[1] >>> 8, PSUM_BITS);
      loads.push_back(load);
      if (load.value_i == accumulator[0] >>> 8 && load.value_q == accumulator[1] >>> 8) count_plain++;
      else count_saturated++;
    end
  endfunction

  function automatic string tap_source(int index, int rail);
    if (weight_written[index][rail]) return $sformatf("written at edge %0d", weight_edge[index][rail]);
    return $sformatf("last set at edge %0d", weight_edge[index][rail]);
  endfunction

  // the tile at edge_number, with the inputs now driven
  function automatic void model_edge();
    sweep_t sweep;

    if (access_due) begin
      if (access_taken.write) begin
        weight[access_taken.index][access_taken.rail] = access_taken.data;
        weight_edge[access_taken.index][access_taken.rail] = edge_number;
        weight_written[access_taken.index][access_taken.rail] = 1'b1;
      end else begin
        expect_rdata = weight[access_taken.index][access_taken.rail];
        rdata_edge = edge_number;
        rdata_source = $sformatf("tap %0d rail %0d %s", access_taken.index, access_taken.rail,
                                 tap_source(access_taken.index, access_taken.rail));
        if (weight_written[access_taken.index][access_taken.rail]) count_readbacks++;
      end
      access_due = 1'b0;
    end

    if (sweeps.size() > 0 && sweeps[0].start + 2 == edge_number) begin
      model_sweep(sweeps.pop_front());
    end

    if (loads.size() > 0 && loads[0].load_edge == edge_number) begin
      expect_psum[0] = loads[0].value_i;
      expect_psum[1] = loads[0].value_q;
      psum_edge = edge_number;
      psum_start = loads[0].start;
      void'(loads.pop_front());
      count_loads++;
    end

    if (shift_due) begin
      for (int k = ENTRIES - 1; k >= 2; k--) begin
        entry_i[k] = entry_i[k - 2];
        entry_q[k] = entry_q[k - 2];
      end
      entry_i[0] = int'(sign_extend(line_in0_i, SAMPLE_BITS));
      entry_q[0] = int'(sign_extend(line_in0_q, SAMPLE_BITS));
      entry_i[1] = int'(sign_extend(line_in1_i, SAMPLE_BITS));
      entry_q[1] = int'(sign_extend(line_in1_q, SAMPLE_BITS));
    end

    shift_due = cmd_shift;
    if (cmd_sweep) begin
      sweep.start = edge_number;
      sweep.update = cmd_update;
      sweep.filter = cmd_filter;
      sweep.error_i = sign_extend(err_i, ERR_BITS);
      sweep.error_q = sign_extend(err_q, ERR_BITS);
      sweep.step = int'(step);
      sweep.leak = int'(leak);
      sweeps.push_back(sweep);
    end
    if (tap_req) begin
      access_due = 1'b1;
      access_taken.write = tap_write;
      access_taken.index = int'(tap_index);
      access_taken.rail = int'(tap_rail);
      access_taken.data = sign_extend(tap_wdata, TAP_BITS);
    end
  endfunction

  // outputs after the last edge
  logic [14:0] last_psum_i;
  logic [14:0] last_psum_q;
  logic [21:0] last_rdata;

  function automatic void check_outputs(bit in_reset);
    string when;
    int last_edge;

    last_edge = edge_number - 1;

    if (!in_reset && (psum_i !== last_psum_i || psum_q !== last_psum_q) && psum_edge != last_edge) begin
      fail($sformatf("psum changed from (%0d, %0d) to (%0d, %0d) at an edge that is not A of a filter sweep",
                     $signed(last_psum_i), $signed(last_psum_q), $signed(psum_i), $signed(psum_q)));
    end else if (psum_i !== 15'(expect_psum[0]) || psum_q !== 15'(expect_psum[1])) begin
      if (in_reset || psum_start < 0) when = "after reset";
      else if (psum_edge == last_edge) when = $sformatf("loaded at A of the sweep taken at edge %0d", psum_start);
      else when = $sformatf("held since edge %0d", psum_edge);
      fail($sformatf("psum (%0d, %0d), expected (%0d, %0d) %s",
                     $signed(psum_i), $signed(psum_q), expect_psum[0], expect_psum[1], when));
    end

    if (!in_reset && tap_rdata !== last_rdata && rdata_edge != last_edge) begin
      fail($sformatf("tap_rdata changed from %0d to %0d at an edge that is not E + 1 of a read",
                     $signed(last_rdata), $signed(tap_rdata)));
    end else if (tap_rdata !== 22'(expect_rdata)) begin
      if (in_reset) when = "after reset";
      else if (rdata_edge == last_edge) when = "loaded by the read";
      else when = $sformatf("held since the read at edge %0d", rdata_edge);
      fail($sformatf("tap_rdata %0d, expected %0d (%s) %s", $signed(tap_rdata), expect_rdata, rdata_source, when));
    end

    if (line_out0_i !== 10'(entry_i[TAPS - 2]) || line_out0_q !== 10'(entry_q[TAPS - 2])
        || line_out1_i !== 10'(entry_i[TAPS - 1]) || line_out1_q !== 10'(entry_q[TAPS - 1])) begin
      fail($sformatf("line_out (%0d, %0d) (%0d, %0d), expected entries %0d and %0d (%0d, %0d) (%0d, %0d)",
                     $signed(line_out0_i), $signed(line_out0_q), $signed(line_out1_i), $signed(line_out1_q),
                     TAPS - 2, TAPS - 1, entry_i[TAPS - 2], entry_q[TAPS - 2], entry_i[TAPS - 1], entry_q[TAPS - 1]));
    end

    last_psum_i = psum_i;
    last_psum_q = psum_q;
    last_rdata = tap_rdata;
  endfunction

  // stimulus values
  function automatic longint random_value(int bits);
    return sign_extend(longint'($urandom), bits);
  endfunction

  function automatic longint random_weight();
    case ($urandom_range(0, 99) < wide_percent ? $urandom_range(0, 5) : 6)
      0: return 2097151;
      1: return -2097152;
      2: return 2097024 + $urandom_range(0, 127);
      3: return -1;
      4: return random_value(TAP_BITS);
      5: return 0;
      default: return random_value($urandom_range(4, 15));
    endcase
  endfunction

  function automatic longint random_error();
    case ($urandom_range(0, 7))
      0: return -2048;
      1: return 2047;
      default: return random_value($urandom_range(1, ERR_BITS));
    endcase
  endfunction

  function automatic longint random_sample();
    case ($urandom_range(0, 9))
      0: return -512;
      1: return 511;
      default: return random_value($urandom_range(3, SAMPLE_BITS));
    endcase
  endfunction

  // sweep plans
  // Each plan keeps the tile's port rules: a sweep command at least TAPS + 1
  // edges after the last, no shift or tap access inside its window, and an
  // update sweep after a filter sweep with T0 from A + 1 to A + LOOP_LIMIT,
  // which the tile's loop assertion checks once a partial sum has loaded.
  function automatic int pick_kind(bit may_update);
    int total;
    int draw;
    total = sweep_weight[KIND_FILTER] + (may_update ? sweep_weight[KIND_FUSED] + sweep_weight[KIND_UPDATE] : 0);
    draw = $urandom_range(0, total - 1);
    if (draw < sweep_weight[KIND_FILTER]) return KIND_FILTER;
    if (draw < sweep_weight[KIND_FILTER] + sweep_weight[KIND_FUSED]) return KIND_FUSED;
    return KIND_UPDATE;
  endfunction

  function automatic void plan_sweep();
    int kind;
    int lower;
    int earliest;
    int latest;
    int shifts;
    int place;
    bit taken;

    lower = last_valid ? last_start + TAPS + 1 : edge_number;
    if (lower < edge_number) lower = edge_number;
    kind = pick_kind(!filtered || (last_filter && edge_number + 1 <= last_start + TAPS + 1 + LOOP_LIMIT));
    plan.update = kind != KIND_FILTER;
    plan.filter = kind != KIND_UPDATE;

    if (plan.update && filtered) begin
      earliest = last_start + TAPS + 2;
      latest = last_start + TAPS + 1 + LOOP_LIMIT;
    end else begin
      earliest = lower;
      latest = lower + gap_limit;
      if ($urandom_range(0, 9) == 0) latest = lower + 4 * gap_limit;
    end
    if (earliest < lower) earliest = lower;
    if (plan.filter && plan.update && earliest <= lower) earliest = lower + 1;
    if (latest < earliest) latest = earliest;
    plan.start = $urandom_range(earliest, latest);

    // fused sweeps follow one shift, update-only sweeps none
    plan_shifts.delete();
    if (plan.filter && plan.update) shifts = 1;
    else if (plan.update) shifts = 0;
    else shifts = $urandom_range(0, 2);
    if (shifts > plan.start - lower) shifts = plan.start - lower;
    while (plan_shifts.size() < shifts) begin
      place = $urandom_range(lower, plan.start - 1);
      taken = 1'b0;
      foreach (plan_shifts[j]) if (plan_shifts[j] == place) taken = 1'b1;
      if (!taken) plan_shifts.push_back(place);
    end

    plan.error_i = random_error();
    plan.error_q = random_error();
    plan.step = $urandom_range(0, 15);
    plan.leak = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 31) : 0;
    planned = 1'b1;
  endfunction

  function automatic bit port_free(int at);
    if (last_valid && at >= last_start + 1 && at <= last_start + TAPS) return 1'b0;
    if (planned && at >= plan.start + 1 && at <= plan.start + TAPS) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void stimulus_reset();
    last_valid = 1'b0;
    last_filter = 1'b0;
    filtered = 1'b0;
    planned = 1'b0;
    plan_shifts.delete();
  endfunction

  // inputs for the edge edge_number
  function automatic void drive_inputs(bit sweeps_on);
    bit shift_now;
    bit want_access;
    access_t access;

    cmd_sweep = 1'b0;
    cmd_shift = 1'b0;
    tap_req = 1'b0;
    err_i = 12'($urandom);
    err_q = 12'($urandom);
    step = 4'($urandom);
    leak = 5'($urandom);
    cmd_update = 1'($urandom);
    cmd_filter = 1'($urandom);
    tap_write = 1'($urandom);
    tap_index = 5'($urandom);
    tap_rail = 1'($urandom);
    tap_wdata = 22'($urandom);
    line_in0_i = 10'(random_sample());
    line_in0_q = 10'(random_sample());
    line_in1_i = 10'(random_sample());
    line_in1_q = 10'(random_sample());

    if (sweeps_on && !planned) plan_sweep();

    if (planned) begin
      shift_now = 1'b0;
      foreach (plan_shifts[j]) if (plan_shifts[j] == edge_number) shift_now = 1'b1;
      if (shift_now) begin
        cmd_shift = 1'b1;
        count_shifts++;
      end
      if (plan.start == edge_number) begin
        cmd_sweep = 1'b1;
        cmd_update = plan.update;
        cmd_filter = plan.filter;
        err_i = 12'(plan.error_i);
        err_q = 12'(plan.error_q);
        step = 4'(plan.step);
        leak = 5'(plan.leak);
        count_sweeps[plan.update ? (plan.filter ? KIND_FUSED : KIND_UPDATE) : KIND_FILTER]++;
        last_valid = 1'b1;
        last_start = plan.start;
        last_filter = plan.filter;
        if (plan.filter) filtered = 1'b1;
        planned = 1'b0;
      end
    end

    if (accesses.size() > 0) want_access = $urandom_range(0, 99) < 70;
    else want_access = $urandom_range(0, 99) < access_percent;
    if (want_access && port_free(edge_number)) begin
      if (accesses.size() > 0) begin
        access = accesses.pop_front();
      end else begin
        access.write = $urandom_range(0, 2) == 0;
        access.index = $urandom_range(0, TAPS - 1);
        access.rail = $urandom_range(0, 1);
        access.data = random_weight();
      end
      tap_req = 1'b1;
      tap_write = access.write;
      tap_index = 5'(access.index);
      tap_rail = access.rail[0];
      if (access.write) begin
        tap_wdata = 22'(access.data);
        count_writes++;
      end else begin
        count_reads++;
      end
    end
  endfunction

  // port sequences
  function automatic void queue_access(bit write, int index, int rail, longint data);
    access_t access;
    access.write = write;
    access.index = index;
    access.rail = rail;
    access.data = data;
    accesses.push_back(access);
  endfunction

  function automatic void queue_fill_and_read();
    int order[$];
    for (int k = 0; k < TAPS; k++) begin
      queue_access(1'b1, k, 0, random_weight());
      queue_access(1'b1, k, 1, random_weight());
    end
    for (int j = 0; j < TAPS * 2; j++) order.push_back(j);
    order.shuffle();
    foreach (order[j]) queue_access(1'b0, order[j] / 2, order[j] % 2, 0);
  endfunction

  // A write keeps the other rail, and reads of one rail hold through writes.
  function automatic void queue_rail_pairs();
    int index;
    int rail;
    for (int n = 0; n < 8; n++) begin
      index = $urandom_range(0, TAPS - 1);
      rail = $urandom_range(0, 1);
      queue_access(1'b0, index, rail, 0);
      for (int w = 0; w < 3; w++) queue_access(1'b1, $urandom_range(0, TAPS - 1), $urandom_range(0, 1), random_weight());
      queue_access(1'b1, index, 1 - rail, random_weight());
      queue_access(1'b0, index, rail, 0);
      queue_access(1'b0, index, 1 - rail, 0);
    end
  endfunction

  // one edge of the run
  task automatic cycle(bit sweeps_on);
    @(negedge clk_core);
    check_outputs(!rst_n);
    if (reset_edges > 0) begin
      reset_edges--;
      cmd_shift = 1'b0;
      cmd_sweep = 1'b0;
      tap_req = 1'b0;
      if (reset_edges == 0) rst_n = 1'b1;
      else begin
        edge_number++;
        return;
      end
    end else if (reset_permille > 0 && $urandom_range(0, 999) < reset_permille) begin
      // asserted and released between edges, away from the sampling edge, as
      // the top's reset synchronizer drives it
      rst_n = 1'b0;
      reset_edges = $urandom_range(1, 3);
      count_resets++;
      model_reset();
      stimulus_reset();
      accesses.delete();
      cmd_shift = 1'b0;
      cmd_sweep = 1'b0;
      tap_req = 1'b0;
      edge_number++;
      return;
    end
    drive_inputs(sweeps_on);
    model_edge();
    edge_number++;
  endtask

  task automatic run_until_idle();
    planned = 1'b0;
    plan_shifts.delete();
    while (accesses.size() > 0) cycle(1'b0);
    repeat (DRAIN_EDGES) cycle(1'b0);
  endtask

  // watchdog
  initial begin
    int edges;
    edges = 0;
    forever begin
      @(posedge clk_core);
      edges++;
      if (edges > 2 * run_edges + 10000) begin
        $display("ERROR watchdog: %0d clk_core edges without an end", edges);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    int seed;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("edges=%d", run_edges));

    // filter-only, fused and update-only shares
    sweep_weight = '{1, 4, 1};
    case (test_name)
      "port": begin
        sweep_weight = '{2, 2, 1};
        access_percent = 60;
        gap_limit = 6;
        wide_percent = 40;
      end
      "adapt": begin
        access_percent = 10;
        gap_limit = 4;
        wide_percent = 5;
      end
      "random": begin
        sweep_weight = '{2, 2, 2};
        reset_permille = 2;
        gap_limit = 20;
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    model_reset();
    stimulus_reset();
    reset_edges = 0;
    last_psum_i = '0;
    last_psum_q = '0;
    last_rdata = '0;

    // reset from the start of the run
    #0.1;
    rst_n = 1'b0;
    reset_edges = 3;
    repeat (3) cycle(1'b0);

    queue_fill_and_read();
    if (test_name == "port") queue_rail_pairs();
    run_until_idle();

    while (edge_number < run_edges) begin
      cycle(1'b1);
      if (test_name == "port" && accesses.size() == 0 && $urandom_range(0, 499) == 0) queue_rail_pairs();
    end

    // final taps
    reset_permille = 0;
    run_until_idle();
    for (int k = 0; k < TAPS; k++) begin
      queue_access(1'b0, k, 0, 0);
      queue_access(1'b0, k, 1, 0);
    end
    run_until_idle();

    $display("%s: %0d edges, sweeps filter %0d fused %0d update %0d, %0d shifts, %0d resets",
             test_name, edge_number, count_sweeps[KIND_FILTER], count_sweeps[KIND_FUSED], count_sweeps[KIND_UPDATE],
             count_shifts, count_resets);
    $display("%s: %0d partial sums (%0d within range, %0d with a rail saturated), %0d tap writes, %0d reads, %0d read back after a write",
             test_name, count_loads, count_plain, count_saturated, count_writes, count_reads, count_readbacks);

    if (count_loads < 20 || count_plain < 10 || count_sweeps[KIND_FUSED] < 10 || count_readbacks < TAPS * 2
        || (test_name != "adapt" && count_sweeps[KIND_UPDATE] < 5)) begin
      fail("bench sequence: too few sweeps, partial sums within range or read-backs to judge the tile");
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
