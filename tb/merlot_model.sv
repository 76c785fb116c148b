package merlot_model;

  import merlot_pkg::*;

  localparam int SAMPLE_BITS = 10;
  localparam int TAP_BITS = 22;
  localparam int COEF_BITS = 14;
  localparam int PSUM_BITS = 15;
  localparam int OUT_BITS = 12;
  localparam int ERR_BITS = 12;

  localparam int BRANCHES = 2;
  localparam int TILES_PER_BRANCH = TILES / BRANCHES;
  localparam int POSITIONS = TILES_PER_BRANCH * TAPS;

  typedef struct {
    int i;
    int q;
  } sample_t;

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    longint field;
    field = value & ((longint'(1) <<< bits) - 1);
    if (field >= (longint'(1) <<< (bits - 1))) field = field - (longint'(1) <<< bits);
    return field;
  endfunction

  function automatic longint coefficient(longint tap);
    return saturate((tap + 128) >>> 8, COEF_BITS);
  endfunction

  class merlot_reference;

    longint tap_value[TILES][TAPS][2];
    sample_t written[BRANCHES][$];
    sample_t delayed[BRANCHES][$];
    int outputs;

    bit owed;
    longint owed_error[2];
    int owed_step;
    int owed_leak;
    sample_t owed_vector[BRANCHES][POSITIONS + 2];

    longint last_error[2];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (tap_value[tile, tap, rail]) tap_value[tile][tap][rail] = 0;
      for (int branch = 0; branch < BRANCHES; branch++) begin
        written[branch].delete();
        delayed[branch].delete();
      end
      outputs = 0;
      owed = 0;
      last_error[0] = 0;
      last_error[1] = 0;
    endfunction

    // feeder write followed by the delayed read
    function void accept(int branch, int sample_i, int sample_q, int delay);
      sample_t sample;
      int index;
      sample.i = int'(sign_extend(sample_i, SAMPLE_BITS));
      sample.q = int'(sign_extend(sample_q, SAMPLE_BITS));
      written[branch].push_back(sample);
      index = written[branch].size() - 1;
      if (delay <= index) begin
        delayed[branch].push_back(written[branch][index - delay]);
      end else begin
        delayed[branch].push_back('{0, 0});
      end
    endfunction

    function int pairs_complete();
      int pairs;
      pairs = delayed[0].size() / 2;
      if (delayed[1].size() / 2 < pairs) pairs = delayed[1].size() / 2;
      return pairs;
    endfunction

    function bit frame_ready();
      return pairs_complete() > outputs;
    endfunction

    function sample_t position(int branch, int frame, int place);
      int index;
      index = 2 * frame + 1 - place;
      if (index < 0) return '{0, 0};
      return delayed[branch][index];
    endfunction

    function void settle();
      longint product[2];
      longint leakage;
      sample_t x;
      int branch;
      int place;
      if (!owed) return;
      for (int tile = 0; tile < TILES; tile++) begin
        branch = tile / TILES_PER_BRANCH;
        for (int tap = 0; tap < TAPS; tap++) begin
          place = (tile % TILES_PER_BRANCH) * TAPS + tap;
          x = owed_vector[branch][place];
          product[0] = owed_error[0] * x.i + owed_error[1] * x.q;
          product[1] = owed_error[1] * x.i - owed_error[0] * x.q;
          for (int rail = 0; rail < 2; rail++) begin
            leakage = (owed_leak == 0) ? 0 : (tap_value[tile][tap][rail] >>> owed_leak);
            tap_value[tile][tap][rail] = saturate(tap_value[tile][tap][rail] - leakage + (product[rail] >>> owed_step), TAP_BITS);
          end
        end
      end
      owed = 0;
    endfunction

    function void frame(cfg_t setting, output int out_i, output int out_q);
      sample_t vector[BRANCHES][POSITIONS + 2];
      longint accumulator[2];
      longint partial_sum[2];
      longint coefficient_i;
      longint coefficient_q;
      longint y[2];
      longint level;
      longint decided;
      longint radius;
      longint modulus;
      int branch;
      int rail;

      settle();

      for (branch = 0; branch < BRANCHES; branch++) begin
        for (int place = 0; place < POSITIONS + 2; place++) vector[branch][place] = position(branch, outputs, place);
      end

      // filter and combiner
      partial_sum[0] = 0;
      partial_sum[1] = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        branch = tile / TILES_PER_BRANCH;
        accumulator[0] = 128;
        accumulator[1] = 128;
        for (int tap = 0; tap < TAPS; tap++) begin
          sample_t x;
          x = vector[branch][(tile % TILES_PER_BRANCH) * TAPS + tap];
          coefficient_i = coefficient(tap_value[tile][tap][0]);
          coefficient_q = coefficient(tap_value[tile][tap][1]);
          accumulator[0] += coefficient_i * x.i - coefficient_q * x.q;
          accumulator[1] += coefficient_i * x.q + coefficient_q * x.i;
        end
        for (rail = 0; rail < 2; rail++) begin
          partial_sum[rail] += saturate(accumulator[rail] >>> 8, PSUM_BITS);
        end
      end
      for (rail = 0; rail < 2; rail++) y[rail] = saturate((partial_sum[rail] + 4) >>> 3, OUT_BITS);
      out_i = int'(y[0]);
      out_q = int'(y[1]);

      // error
      if (setting.cma) begin
        radius = longint'(setting.cma_radius);
        modulus = radius - ((y[0] * y[0] + y[1] * y[1]) >>> 10);
        last_error[0] = saturate((y[0] * modulus) >>> 9, ERR_BITS);
        last_error[1] = saturate((y[1] * modulus) >>> 9, ERR_BITS);
      end else begin
        level = longint'(setting.dd_level);
        rail = ((outputs % 2) == int'(setting.phase)) ? 0 : 1;
        decided = (y[rail] >= 0) ? level : -level;
        last_error[rail] = saturate(2 * (decided - y[rail]), ERR_BITS);
        last_error[1 - rail] = 0;
      end

      if (setting.adapt) begin
        owed = 1;
        owed_error = last_error;
        owed_step = int'(setting.step);
        owed_leak = int'(setting.leak);
        owed_vector = vector;
      end
      outputs++;
    endfunction

    function void write_tap(int tile, int tap, int rail, longint value);
      tap_value[tile][tap][rail] = sign_extend(value, TAP_BITS);
    endfunction

    function longint read_tap(int tile, int tap, int rail);
      return tap_value[tile][tap][rail];
    endfunction

  endclass

  class frame_schedule;

    int capture[BRANCHES][$];
    int outputs;
    int last_output;
    bit last_owed;

    function new();
      reset();
    endfunction

    function void reset();
      capture[0].delete();
      capture[1].delete();
      outputs = 0;
      last_output = 0;
      last_owed = 0;
    endfunction

    function void sample(int branch, int edge_number);
      capture[branch].push_back(edge_number);
    endfunction

    // edge at which the second samples of the pair are ready in both feeders
    function int pair_ready(int pair);
      int ready;
      ready = capture[0][2 * pair + 1];
      if (capture[1][2 * pair + 1] > ready) ready = capture[1][2 * pair + 1];
      return ready + 7;
    endfunction

    // edge at which out_valid of the next frame is loaded
    function int next_output();
      int ready;
      int shift;
      int sweep;
      int accumulate;
      int sweep_start;
      ready = pair_ready(outputs);
      if (outputs == 0) begin
        shift = ready;
        sweep = shift + 2;
      end else begin
        accumulate = last_output - 2;
        sweep_start = accumulate - TAPS - 1;
        shift = (ready > sweep_start + TAPS) ? ready : sweep_start + TAPS;
        if (last_owed && shift > accumulate + 10) begin
          shift = (ready > accumulate + 12 + TAPS) ? ready : accumulate + 12 + TAPS;
          sweep = shift + 2;
        end else begin
          sweep = (accumulate + 7 > shift + 2) ? accumulate + 7 : shift + 2;
        end
      end
      return sweep + TAPS + 3;
    endfunction

    function void output_seen(int edge_number, bit adapt);
      last_output = edge_number;
      last_owed = adapt;
      outputs++;
    endfunction

  endclass

endpackage
