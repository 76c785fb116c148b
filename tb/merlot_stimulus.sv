package merlot_stimulus;

  // offset QPSK at two samples per bit, I and Q symbols four samples long
  class telemetry_source;

    bit symbols[$];
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function bit symbol(int index);
      while (symbols.size() <= index) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        symbols.push_back(state[31]);
      end
      return symbols[index];
    endfunction

    function real rail_level(int position);
      if (position < 0) return 0.0;
      return symbol(position) ? 1.0 : -1.0;
    endfunction

    // transitions are spread over one sample to keep the spectrum compact
    function void transmit(int sample, output real value_i, output real value_q);
      value_i = 0.5 * (rail_level(2 * ((sample) >>> 2)) + rail_level(2 * ((sample - 1) >>> 2)));
      value_q = 0.5 * (rail_level(2 * ((sample - 2) >>> 2) + 1) + rail_level(2 * ((sample - 3) >>> 2) + 1));
      if (sample < 0) begin
        value_i = 0.0;
        value_q = 0.0;
      end
    endfunction

  endclass

  // direct path and one echo, each with its own delay and complex gain
  class branch_channel;

    telemetry_source source;
    int direct_delay;
    int echo_delay;
    real direct_i;
    real direct_q;
    real echo_i;
    real echo_q;
    real scale;
    real noise;
    int sample;

    function new(telemetry_source source, int direct_delay, real direct_i, real direct_q,
                 int echo_delay, real echo_i, real echo_q, real scale, real noise);
      this.source = source;
      this.direct_delay = direct_delay;
      this.direct_i = direct_i;
      this.direct_q = direct_q;
      this.echo_delay = echo_delay;
      this.echo_i = echo_i;
      this.echo_q = echo_q;
      this.scale = scale;
      this.noise = noise;
      sample = 0;
    endfunction

    function int quantize(real value);
      int level;
      level = $rtoi(value * 512.0 + ((value < 0.0) ? -0.5 : 0.5));
      if (level > 511) level = 511;
      if (level < -512) level = -512;
      return level;
    endfunction

    function real jitter();
      return noise * (($urandom_range(0, 2000) + $urandom_range(0, 2000)) / 2000.0 - 1.0);
    endfunction

    function void next(output int out_i, output int out_q);
      real direct_ti;
      real direct_tq;
      real echo_ti;
      real echo_tq;
      real value_i;
      real value_q;
      source.transmit(sample - direct_delay, direct_ti, direct_tq);
      source.transmit(sample - echo_delay, echo_ti, echo_tq);
      value_i = direct_i * direct_ti - direct_q * direct_tq + echo_i * echo_ti - echo_q * echo_tq;
      value_q = direct_i * direct_tq + direct_q * direct_ti + echo_i * echo_tq + echo_q * echo_ti;
      out_i = quantize(scale * value_i + jitter());
      out_q = quantize(scale * value_q + jitter());
      sample++;
    endfunction

  endclass

endpackage
