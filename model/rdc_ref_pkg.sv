// Bit-exact reference model of the replay, relock trellis and loop restore.
package rdc_ref_pkg;

  import rdc_pkg::*;

  localparam int W = REPLAY_WIDTH;
  localparam int INDEX_MASK = 32'h00FF_FFFF;
  localparam int KEPT_SAMPLES = 32768;          // history held behind the newest word
  localparam int AMP_SPAN = 8;
  localparam longint METRIC_MASK = 64'sh000F_FFFF;  // metrics are 20-bit

  typedef struct packed {
    logic [15:0] gain;
    logic [19:0] freq;
    logic [23:0] phase;
  } loop_state_t;

  typedef struct {
    int t0;
    int t1;
    int t2;
    int penalty;
    int margin;
    int min_unerased;
  } relock_cfg_t;

  typedef struct {
    int n_gap;
    logic signed [7:0] beat_y[$];
    bit beat_erased[$];
    int metric[7];                              // index s+3
    int decision;
    int second;
    int unerased;
    longint corr[11];                           // index o+6
    longint r_minus;
    longint r_zero;
    longint r_plus;
    bit accepted;
    int fraction;
    logic [59:0] state_out;
    logic [2:0] slip;
  } recovery_t;

  // ARITHMETIC

  function automatic longint floor_div(longint numerator, longint denominator);
    longint quotient;
    if (denominator < 0) begin
      numerator = -numerator;
      denominator = -denominator;
    end
    quotient = numerator / denominator;
    if (numerator % denominator != 0 && numerator < 0)
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic int wrap_index(longint n);
    return int'(n & longint'(INDEX_MASK));
  endfunction

  // Distances between indices are taken in [-2^23, 2^23) so that a span
  // across the 2^24 wrap keeps its sign.
  function automatic longint index_distance(int to, int from);
    longint distance;
    distance = longint'(to - from) & longint'(INDEX_MASK);
    if (distance >= 64'sd8388608)
      distance = distance - 64'sd16777216;
    return distance;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // INTERPOLATOR TABLE

  // Row is the phase step q in 1/64 sample, tap 0..3 sits at -1, 0, +1, +2.
  // Each weight is the Lagrange product over 64^3, so weight times 128 is
  // numerator / (denominator 2048), rounded half up.
  function automatic int coefficient(int phase, int tap);
    int position[4];
    longint numerator;
    longint denominator;
    position = '{-1, 0, 1, 2};
    numerator = 1;
    denominator = 1;
    for (int j = 0; j < 4; j++) begin
      if (j != tap) begin
        numerator = numerator * longint'(phase - 64 * position[j]);
        denominator = denominator * longint'(position[tap] - position[j]);
      end
    end
    denominator = denominator * 2048;
    return int'(floor_div(2 * numerator + denominator, 2 * denominator));
  endfunction

  // PREDICTOR

  function automatic logic [23:0] predict_phase(loop_state_t snap, int n_snap, int n);
    longint frequency;
    longint drift;
    frequency = longint'($signed(snap.freq));
    drift = (frequency * index_distance(n, n_snap)) >>> 8;
    return 24'(longint'($signed(snap.phase)) + drift);
  endfunction

  // Entry search from floor(g0/256) back over all 64 entries. Returns -1 and
  // n_snap = -1 when no entry is both written and clean.
  function automatic int snapshot_entry(int g0, bit [63:0] written, bit [63:0] clean, output int n_snap);
    int block;
    int entry;
    block = (g0 & INDEX_MASK) >> 8;
    n_snap = -1;
    for (int step = 0; step < 64; step++) begin
      entry = (block - step) & 63;
      if (written[entry] && clean[entry]) begin
        n_snap = wrap_index(256 * longint'(block - step));
        return entry;
      end
    end
    return -1;
  endfunction

  // REQUEST CHECKS

  function automatic bit gap_exceeds_limit(int g0, int field_start);
    return index_distance(field_start, g0 & 32'h00FF_FFFC) > GAP_MAX;
  endfunction

  // LATE PATTERN

  localparam int LATE_WORDS = 4032;             // words from s0/4 to the one that ends the wait
  localparam int WORD_MASK = 32'h003F_FFFF;

  // Word index of the word that, once taken before the replay starts, ends
  // the recovery with a late fail. It holds sample s0 + 16,128.
  function automatic int late_word(int g0);
    return (((g0 & INDEX_MASK) >> 2) + LATE_WORDS) & WORD_MASK;
  endfunction

  // t_x is the cycle in which ingest takes late_word, t_l = max(T_a, T_b).
  // The replay starts when t_l is at or before t_x.
  function automatic bit late_fail(longint t_x, longint t_l);
    return t_l > t_x;
  endfunction

  // Word index of the first lane A request, kept modulo 2^22.
  function automatic int first_replay_word(int g0, loop_state_t snap, int n_snap);
    int s0;
    int whole;
    logic [23:0] phase;
    s0 = g0 & 32'h00FF_FFFC;
    phase = predict_phase(snap, n_snap, s0);
    whole = int'($signed(phase[23:16]));
    return wrap_index(longint'(s0) + whole - 1) >> 2;
  endfunction

  // SLIP DECISION

  // Index s+3. Ties go to 0, -1, +1, -2, +2, -3, +3 in that order.
  function automatic int decide(int metric[7], output int second);
    int order[7];
    int decision;
    order = '{0, -1, 1, -2, 2, -3, 3};
    decision = 0;
    foreach (order[i])
      if (metric[order[i] + 3] < metric[decision + 3])
        decision = order[i];
    second = -1;
    for (int s = -3; s <= 3; s++)
      if (s != decision && (second < 0 || metric[s + 3] < second))
        second = metric[s + 3];
    return decision;
  endfunction

  // SUB-SAMPLE FIT

  // Only called with R0 above both neighbours, so the denominator is positive
  // and the quotient stays below the clamp.
  function automatic int fit_fraction(longint r_minus, longint r_zero, longint r_plus);
    longint quotient;
    if (r_plus == r_minus)
      return 0;
    quotient = floor_div(magnitude(r_plus - r_minus) * 32768, 2 * r_zero - r_minus - r_plus);
    if (quotient > 32768)
      quotient = 32768;
    return (r_plus > r_minus) ? int'(quotient) : -int'(quotient);
  endfunction

  class rdc_ref;

    logic signed [7:0] sample[int];             // by index mod 2^24
    bit erased[int];
    int missing_reads;                          // reads of samples never put
    int amp_history[AMP_SPAN - 1];              // |x| of the last seven samples, newest first

    function new();
      reset();
    endfunction

    function void reset();
      sample.delete();
      erased.delete();
      missing_reads = 0;
      foreach (amp_history[i])
        amp_history[i] = 0;
    endfunction

    // BUFFER

    function void put_word(int index, logic [31:0] word, bit [3:0] flags);
      int key;
      int stale;
      for (int i = 0; i < 4; i++) begin
        key = wrap_index(longint'(index) + i);
        sample[key] = word[8 * i +: 8];
        erased[key] = flags[i];
        stale = wrap_index(longint'(key) - KEPT_SAMPLES);
        if (sample.exists(stale)) begin
          sample.delete(stale);
          erased.delete(stale);
        end
      end
    endfunction

    // A sample that was never put reads as an erased zero and is counted.
    function void read_sample(int index, output int value, output bit is_erased);
      int key;
      key = wrap_index(index);
      if (sample.exists(key)) begin
        value = int'(sample[key]);
        is_erased = erased[key];
      end else begin
        value = 0;
        is_erased = 1'b1;
        missing_reads++;
      end
    endfunction

    // AMPLITUDE DETECTOR

    // Call once for every word that ingest takes, in order.
    function void amplitude_flags(logic [31:0] word, bit ta, bit amp_en, int thresh, output bit [3:0] flags);
      int level;
      int sum;
      for (int i = 0; i < 4; i++) begin
        level = int'(magnitude(longint'($signed(word[8 * i +: 8]))));
        sum = level;
        foreach (amp_history[k])
          sum += amp_history[k];
        for (int k = AMP_SPAN - 2; k > 0; k--)
          amp_history[k] = amp_history[k - 1];
        amp_history[0] = level;
        flags[i] = ta || (amp_en && sum < thresh);
      end
    endfunction

    // INTERPOLATION

    function void interpolate(int n, logic [23:0] phase, logic [15:0] gain, output logic signed [7:0] y, output bit y_erased);
      int whole;
      int step;
      int value;
      bit is_erased;
      longint sum;
      whole = int'($signed(phase[23:16]));
      step = int'(phase[15:10]);
      sum = 0;
      y_erased = 1'b0;
      for (int k = 0; k < 4; k++) begin
        read_sample(n + whole - 1 + k, value, is_erased);
        sum += longint'(coefficient(step, k)) * value;
        y_erased |= is_erased;
      end
      y = 8'(saturate((sum * longint'(gain)) >>> 19, 8));
    endfunction

    // RECOVERY

    function void recover(int g0, int field_start, int n_snap, loop_state_t snap, bit pattern[], relock_cfg_t cfg, int n_out, output recovery_t r);
      int s0;
      int base;
      int symbol[-8:FIELD_LEN + 8];
      int y_field[FIELD_LEN];
      bit erased_field[FIELD_LEN];
      longint metric[-3:3];
      longint updated[-3:3];
      longint branch[-3:3];
      longint expected;
      longint best;
      logic [23:0] phase;
      logic signed [7:0] y;
      bit y_erased;
      int decision;
      longint frequency;
      longint sstar;
      longint span;
      longint reciprocal;
      longint correction;
      longint new_frequency;
      longint new_phase;

      r.beat_y.delete();
      r.beat_erased.delete();

      // Beats
      s0 = g0 & 32'h00FF_FFFC;
      span = index_distance(field_start, s0);
      if (span < 0)
        span = 0;
      r.n_gap = int'((span + W - 1) / W);
      for (int b = 0; b < r.n_gap + FIELD_BEATS; b++) begin
        if (b < r.n_gap)
          base = wrap_index(longint'(s0) + b * W);
        else
          base = wrap_index(longint'(field_start) + (b - r.n_gap) * W);
        phase = predict_phase(snap, n_snap, base);
        for (int i = 0; i < W; i++) begin
          interpolate(base + i, phase, snap.gain, y, y_erased);
          r.beat_y.push_back(y);
          r.beat_erased.push_back(y_erased);
          if (b >= r.n_gap) begin
            y_field[(b - r.n_gap) * W + i] = int'(y);
            erased_field[(b - r.n_gap) * W + i] = y_erased;
          end
        end
      end

      // Field symbols
      for (int k = -8; k <= FIELD_LEN + 8; k++)
        symbol[k] = 0;
      for (int k = 0; k < FIELD_LEN; k++)
        symbol[k] = pattern[k] ? 1 : -1;

      r.unerased = 0;
      foreach (erased_field[m])
        if (!erased_field[m])
          r.unerased++;

      // Trellis
      for (int s = -3; s <= 3; s++)
        metric[s] = 0;
      for (int j = 0; j < FIELD_BEATS; j++) begin
        for (int s = -3; s <= 3; s++) begin
          branch[s] = 0;
          for (int i = 0; i < W; i++) begin
            int m;
            m = j * W + i;
            if (!erased_field[m]) begin
              expected = longint'(cfg.t0) * symbol[m + s] + longint'(cfg.t1) * symbol[m + s - 1] + longint'(cfg.t2) * symbol[m + s - 2];
              branch[s] += magnitude(y_field[m] - expected);
            end
          end
        end
        for (int s = -3; s <= 3; s++) begin
          best = metric[s];
          if (s > -3 && ((metric[s - 1] + cfg.penalty) & METRIC_MASK) < best)
            best = (metric[s - 1] + cfg.penalty) & METRIC_MASK;
          if (s < 3 && ((metric[s + 1] + cfg.penalty) & METRIC_MASK) < best)
            best = (metric[s + 1] + cfg.penalty) & METRIC_MASK;
          updated[s] = (best + branch[s]) & METRIC_MASK;
        end
        metric = updated;
      end
      for (int s = -3; s <= 3; s++)
        r.metric[s + 3] = int'(metric[s]);

      decision = decide(r.metric, r.second);
      r.decision = decision;

      // Correlations
      for (int o = -6; o <= 4; o++) begin
        r.corr[o + 6] = 0;
        for (int m = 0; m < FIELD_LEN; m++)
          if (!erased_field[m])
            r.corr[o + 6] += longint'(y_field[m]) * symbol[m + o];
      end
      r.r_minus = longint'(cfg.t0) * r.corr[decision - 1 + 6] + longint'(cfg.t1) * r.corr[decision - 2 + 6] + longint'(cfg.t2) * r.corr[decision - 3 + 6];
      r.r_zero = longint'(cfg.t0) * r.corr[decision + 6] + longint'(cfg.t1) * r.corr[decision - 1 + 6] + longint'(cfg.t2) * r.corr[decision - 2 + 6];
      r.r_plus = longint'(cfg.t0) * r.corr[decision + 1 + 6] + longint'(cfg.t1) * r.corr[decision + 6] + longint'(cfg.t2) * r.corr[decision - 1 + 6];

      // Acceptance
      r.accepted = r.unerased >= cfg.min_unerased && r.second - int'(metric[decision]) >= cfg.margin && r.r_zero > r.r_minus && r.r_zero > r.r_plus;
      r.fraction = r.accepted ? fit_fraction(r.r_minus, r.r_zero, r.r_plus) : 0;

      // Restore
      frequency = longint'($signed(snap.freq));
      if (r.accepted) begin
        int n_c;
        n_c = wrap_index(longint'(field_start) + FIELD_LEN / 2);
        span = index_distance(n_c, n_snap);
        reciprocal = floor_div(64'sd1 <<< 30, span);
        sstar = longint'(decision) * 65536 + r.fraction;
        correction = (sstar * reciprocal) >>> 22;
        new_frequency = saturate(frequency - correction, 20);
        new_phase = longint'($signed(snap.phase)) + ((frequency * span) >>> 8) - sstar + ((new_frequency * index_distance(n_out, n_c)) >>> 8);
        r.state_out = {snap.gain, 20'(new_frequency), 24'(new_phase)};
        r.slip = 3'(decision);
      end else begin
        r.state_out = {snap.gain, snap.freq, predict_phase(snap, n_snap, n_out)};
        r.slip = 3'b000;
      end
    endfunction

  endclass

endpackage
