module rdc_tb;
  // A cell library read earlier may leave a coarser precision behind.
  timeunit 1ns;
  timeprecision 1ps;

  import rdc_pkg::*;
  import rdc_ref_pkg::*;

  localparam int W = REPLAY_WIDTH;
  localparam int FIELD_WORDS = FIELD_LEN / 4;
  localparam int T_B_WORDS = FIELD_WORDS + 4;          // words from the request's word to T_b, inclusive
  localparam int READ_LATENCY = 6;                     // request to data registered at the lane
  localparam int DRAIN_STAGES = 7;                     // eq_sample to dr_sample, less the read latency
  localparam int LANE_STAGES = 1;                      // lane register to dr_sample in monitor modes 1 and 2
  localparam int GUARD_WORDS = 4096 - OVERRUN_GUARD;
  localparam int LATE_WORDS = 4032;                    // words from s0/4 to the word taken in T_x
  localparam real OFFSET_TOLERANCE = 0.125;            // samples, for the fitted offset at the field centre

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_AMP_THRESH = 12'h008;
  localparam logic [11:0] A_TARGET = 12'h00C;
  localparam logic [11:0] A_PENALTY = 12'h010;
  localparam logic [11:0] A_MARGIN = 12'h014;
  localparam logic [11:0] A_MIN_UNERASED = 12'h018;
  localparam logic [11:0] A_STATUS = 12'h020;
  localparam logic [11:0] A_DROP_COUNT = 12'h024;
  localparam logic [11:0] A_LAST_RESULT = 12'h028;

  // CLOCKS
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int cycle;
  string test;

  // The period is rounded to whole picoseconds, and each delay carries a
  // quarter picosecond more, so that simulators that round and simulators
  // that truncate run the same clock and the same sequence of cycles.
  initial begin
    int period_ps;
    int high_ps;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'($floor(period_ns * 1000.0 + 0.5));
    high_ps = period_ps / 2;
    forever begin
      #((real'(period_ps - high_ps) + 0.25) * 1ps);
      clk = 1'b1;
      #((real'(high_ps) + 0.25) * 1ps);
      clk = 1'b0;
    end
  end

  // The APB clock starts at an odd offset, and 5 ns against 0.941 ns lets
  // its phase drift through every position of clk.
  initial begin
    #1370.25ps;
    forever #2500.25ps pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN UNDER TEST
  logic                   rst_n;
  logic                   presetn;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   eq_valid;
  logic [31:0]            eq_sample;
  logic                   eq_ta;
  logic                   dr_valid;
  logic                   dr_ready;
  logic [31:0]            dr_sample;
  logic [3:0]             dr_erasure;
  logic                   ls_in_valid;
  logic [59:0]            ls_in_state;
  logic                   ls_out_valid;
  logic [59:0]            ls_out_state;
  logic                   fmt_relock_req;
  logic                   fmt_pattern_valid;
  logic [7:0]             fmt_pattern;
  logic                   fmt_abort;
  logic                   fmt_pattern_ready;
  logic                   fmt_defect;
  logic                   fmt_busy;
  logic                   fmt_done;
  logic [2:0]             fmt_slip;
  logic                   fmt_fail;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   apb_irq;

  rdc dut (.*);

  // REPORTING
  int errors;
  int notes;

  // Summary failures are shown even after the first 40.
  function automatic void fail(string message, bit summary = 0);
    errors++;
    if (errors <= 40 || summary)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    notes++;
    if (notes <= 40)
      $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // DETERMINISTIC RANDOM
  // Hash-based so that every simulator draws the same stream.
  int unsigned random_state;

  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned draw(int unsigned span);
    random_state = random_state + 32'h9e3779b9;
    return mix32(random_state) % span;
  endfunction

  function automatic real draw_real(real low, real high);
    return low + (high - low) * real'(draw(1000001)) / 1000000.0;
  endfunction

  // STREAM SOURCE
  // Samples come from a random bit sequence through the target response
  // 16 + 32 D + 16 D^2, sampled with a known timing phase. Hash words are
  // used where every word must be told apart at the drain.
  typedef enum int {DATA_HASH, DATA_SIGNAL} data_mode_t;

  data_mode_t data_mode;
  int unsigned data_salt;
  real phi_offset;                                     // true timing phase, samples
  real freq_true;                                      // samples per sample
  real amplitude;
  int  noise_span;                                     // noise is uniform over this many steps
  real pulse_table[0:14*256];
  int  zero_from;                                      // samples zeroed, [from, to)
  int  zero_to;

  function automatic real windowed_sinc(real t);
    real x;
    if (t <= -5.0 || t >= 5.0)
      return 0.0;
    if (t == 0.0)
      return 1.0;
    x = 3.14159265358979 * t;
    return $sin(x) / x * (0.5 + 0.5 * $cos(3.14159265358979 * t / 5.0));
  endfunction

  function automatic void build_pulse();
    real t;
    for (int i = 0; i <= 14 * 256; i++) begin
      t = -6.0 + real'(i) / 256.0;
      pulse_table[i] = 16.0 * windowed_sinc(t) + 32.0 * windowed_sinc(t - 1.0) + 16.0 * windowed_sinc(t - 2.0);
    end
  endfunction

  function automatic real pulse(real t);
    real position;
    int index;
    real weight;
    position = (t + 6.0) * 256.0;
    if (position <= 0.0 || position >= 14.0 * 256.0)
      return 0.0;
    index = int'($floor(position));
    weight = position - real'(index);
    return pulse_table[index] * (1.0 - weight) + pulse_table[index + 1] * weight;
  endfunction

  function automatic int symbol_at(int k);
    return mix32(k ^ data_salt)[9] ? 1 : -1;
  endfunction

  function automatic real phi_true(int n);
    return phi_offset + freq_true * real'(n);
  endfunction

  function automatic int signal_sample(int n);
    real t;
    real z;
    int base;
    int value;
    t = real'(n) - phi_true(n);
    base = int'($floor(t));
    z = 0.0;
    for (int k = base - 7; k <= base + 7; k++)
      z += real'(symbol_at(k)) * pulse(t - real'(k));
    value = int'($floor(z * amplitude + 0.5)) + int'(mix32(n * 3 + data_salt) % noise_span) - noise_span / 2;
    if (value > 127)
      value = 127;
    if (value < -128)
      value = -128;
    return value;
  endfunction

  function automatic logic [31:0] stream_word(int word);
    logic [31:0] data;
    int n;
    for (int i = 0; i < 4; i++) begin
      n = 4 * word + i;
      if (n >= zero_from && n < zero_to)
        data[8 * i +: 8] = 8'd0;
      else if (data_mode == DATA_HASH)
        data[8 * i +: 8] = mix32(word * 5 + data_salt)[8 * i +: 8];
      else
        data[8 * i +: 8] = 8'(signal_sample(n));
    end
    return data;
  endfunction

  // LOOP STATE FROM TIMING RECOVERY
  logic [15:0] loop_gain;
  int          loop_freq;                             // 2^-24 sample per sample

  function automatic logic [23:0] phase_units(real samples);
    return 24'(longint'($floor(samples * 65536.0 + 0.5)));
  endfunction

  // CORE CONFIGURATION AS WRITTEN
  bit          cfg_amp_en;
  int          cfg_amp_thresh;
  int          cfg_monitor;
  bit          cfg_irq_en;
  logic [23:0] cfg_target;
  int          cfg_penalty;
  int          cfg_margin;
  int          cfg_min_unerased;

  function automatic void config_reset();
    cfg_amp_en = 0;
    cfg_amp_thresh = 0;
    cfg_monitor = 0;
    cfg_irq_en = 0;
    cfg_target = 24'h102010;
    cfg_penalty = 64;
    cfg_margin = 16;
    cfg_min_unerased = 64;
  endfunction

  // KNOBS SET BY THE TESTS
  bit  stream_on;
  int  stream_pct;                                     // share of cycles with eq_valid
  int  ready_pct;                                      // share of cycles with dr_ready
  bit  ready_hold_low;
  int  ta_from[$];                                     // asperities, word ranges [from, to)
  int  ta_to[$];
  real slip_at[int];                                   // timing jump from this word on
  int  request_word;                                   // -1 for none
  bit  request_without_word;
  int  abort_word;                                     // abort with this word, -1 for none
  bit  abort_now;
  int  pattern_delay;                                  // cycles from the request to the first byte
  int  pattern_pct;
  bit  pattern_hold;                                   // keep offering beyond the field
  int  pattern_last_word;                              // last byte only once this many words are taken
  bit  reset_noise;                                    // requests, erasures and bytes while the core is in reset
  bit  loop_reports;

  // TRACKING OF THE STREAM
  rdc_ref      model;
  int          n_samples;                              // N, samples taken since the core reset
  int          n_words;
  int          n_history[0:63];
  logic [31:0] word_data[int];
  logic [3:0]  word_flags[int];
  int          word_cycle[int];
  int          amp_history[7];
  int          high_cycles;
  bit          core_on;
  bit          core_on_previous;

  // DEFECTS AND SNAPSHOTS
  bit          defect_open;
  int          defect_g0;
  int          defect_drop_word;                      // word index that completes 8,192 samples after g0
  logic [59:0] loop_last;                             // last ls_in_state sent with ls_in_valid
  bit [63:0]   snap_written;
  int          snap_index[64];
  logic [59:0] snap_value[64];
  bit          word_in_defect[int];                   // fmt_defect high two cycles after the word
  int          end_from;                              // words taken from this cycle on follow the last recovery
  int          last_request_cycle;

  // RECOVERY UNDER WAY
  bit          rec_on;
  int          rec_cycle;                             // request cycle T
  int          rec_g0;
  int          rec_field_start;
  int          rec_s0;
  int          rec_n_gap;
  int          rec_monitor;
  bit          rec_early_fail;                        // fmt_fail at T+7
  int          cand_n_snap[$];
  logic [59:0] cand_value[$];
  relock_cfg_t rec_cfg;
  bit          rec_pattern[];
  int          rec_bytes;
  int          rec_t_a;
  int          rec_t_b;
  int          rec_t_s;
  int          rec_t_x;                               // ingest takes word s0/4 + LATE_WORDS
  bit          rec_late;                              // the replay cannot start, fmt_fail in T_x + 3
  int          pulse_cycle[$];
  logic [31:0] pulse_data[$];
  logic [3:0]  pulse_flags[$];
  bit          rec_truth;                             // the timing model predicts the outcome
  bit          rec_expect_accept;
  bit          rec_expect_fail;

  // RESULTS THAT TESTS WAIT FOR
  int          recoveries_ended;
  int          last_out_cycle;
  bit          last_accepted;
  bit          last_failed;
  int          last_slip;
  int          last_fraction;
  bit          last_late;
  logic [59:0] last_state;
  int          last_dn;
  int          last_margin;                           // second metric less the best, from the model
  int          last_unerased;

  // EXPECTED LEVELS
  // Planned levels of fmt_defect and fmt_busy by cycle, 2 where either is right.
  int          defect_plan[int];
  int          busy_plan[int];
  int          defect_expect;
  int          busy_expect;
  int          ready_quiet_until;

  // DRAIN CHECKING
  int          drain_next;
  bit          drops_allowed;
  int          drain_gaps;
  int          drain_dropped;
  int          gap_first_after;
  bit          held_valid;
  logic [31:0] held_data;
  logic [3:0]  held_flags;
  bit          strict_depth;
  int          drain_handshakes;

  // LATENCY
  int          expected_latency;                      // READ_LATENCY unless +expect_latency gives another
  int          latency_min[4][16];                    // lane A, lane B, drain alone, drain beside a replay
  int          latency_max[4][16];
  bit          latency_seen;
  int          replay_cycles_max;
  int          decision_cycles_max;
  int          decision_cycles_min;

  // MISC
  logic [59:0] ls_out_last;
  bit          ls_out_known;
  bit          core_on_seen;
  bit          latency_by_phase;
  int          last_abort_cycle;
  bit          monitor_switching;

  // ------------------------------------------------------------------
  // CORE RESET OF THE TRACKING
  function automatic void tracking_reset();
    model = new();
    n_samples = 0;
    n_words = 0;
    foreach (n_history[i])
      n_history[i] = 0;
    word_data.delete();
    word_flags.delete();
    word_cycle.delete();
    word_in_defect.delete();
    foreach (amp_history[i])
      amp_history[i] = 0;
    defect_open = 0;
    loop_last = '0;
    snap_written = '0;
    foreach (snap_index[i]) begin
      snap_index[i] = 0;
      snap_value[i] = '0;
    end
    end_from = -100;
    last_request_cycle = -100;
    rec_on = 0;
    drain_next = 0;
    held_valid = 0;
    defect_plan.delete();
    busy_plan.delete();
    defect_expect = 0;
    busy_expect = 0;
    config_reset();
  endfunction

  // ------------------------------------------------------------------
  // SNAPSHOT WINDOWS
  function automatic void write_snapshot(int index);
    int entry;
    entry = (index >> 8) & 63;
    snap_written[entry] = 1;
    snap_index[entry] = index;
    snap_value[entry] = loop_last;
  endfunction

  // A snapshot is judged when it is used, because the end of a recovery
  // makes every window taken before it unclean. With since_end clear the
  // last rule is left out, which is how a snapshot reads if judged when written.
  function automatic bit window_clean(int n_snap, bit since_end);
    if (n_snap < 256)
      return 0;
    for (int word = (n_snap - 256) >> 2; word < n_snap >> 2; word++) begin
      if (!word_cycle.exists(word) || word_flags[word] != 4'b0 || word_in_defect[word])
        return 0;
      if (since_end && word_cycle[word] < end_from)
        return 0;
    end
    return 1;
  endfunction

  function automatic void find_snapshots(int g0);
    int block;
    int entry;
    cand_n_snap.delete();
    cand_value.delete();
    block = g0 >> 8;
    for (int step = 0; step < 64; step++) begin
      entry = (block - step) & 63;
      if (snap_written[entry] && snap_index[entry] == 256 * (block - step) && window_clean(snap_index[entry], 1)) begin
        cand_n_snap.push_back(snap_index[entry]);
        cand_value.push_back(snap_value[entry]);
        break;
      end
    end
  endfunction

  // Count of written snapshots at or before g0 that only the end of the last
  // recovery makes unclean.
  function automatic int stale_snapshots(int g0);
    int block;
    int entry;
    int count;
    block = g0 >> 8;
    count = 0;
    for (int step = 0; step < 64; step++) begin
      entry = (block - step) & 63;
      if (snap_written[entry] && snap_index[entry] == 256 * (block - step)
          && window_clean(snap_index[entry], 0) && !window_clean(snap_index[entry], 1))
        count++;
    end
    return count;
  endfunction

  // First word taken after the end of the last recovery
  function automatic int first_word_after_end();
    int word;
    word = n_words;
    while (word > 0 && word_cycle.exists(word - 1) && word_cycle[word - 1] >= end_from)
      word--;
    return word;
  endfunction

  // Samples from this index on find a clean snapshot: the second one taken
  // after the end of the last recovery, if its window is clean.
  function automatic int clean_snapshot_from();
    return (((4 * first_word_after_end() + 255) >> 8) + 1) << 8;
  endfunction

  // The bench learns of an end at its pulse or abort. Words taken from the
  // end's first cycle up to then were tracked as inside the recovery, so
  // their defect marks are taken back, and an erasure or request among them,
  // which would open a defect or start a recovery, is a fault of the schedule.
  function automatic void mark_end(int boundary);
    end_from = boundary;
    for (int word = n_words - 1; word >= 0 && word_cycle.exists(word) && word_cycle[word] >= boundary; word--) begin
      word_in_defect[word] = 0;
      if (word_flags[word] != 4'b0)
        fail("bench schedule: an erasure falls next to the end of a recovery");
    end
    if (last_request_cycle >= boundary)
      fail("bench schedule: a request falls next to the end of a recovery");
  endfunction

  // ------------------------------------------------------------------
  // INGEST OF ONE WORD
  function automatic void take_word(int t, logic [31:0] data, bit ta, bit request);
    int index;
    bit [3:0] flags;
    int level;
    int sum;
    index = n_samples;

    if ((index & 255) == 0)
      write_snapshot(index);
    word_in_defect[n_words] = defect_open;

    for (int i = 0; i < 4; i++) begin
      level = int'($signed(data[8 * i +: 8]));
      if (level < 0)
        level = -level;
      sum = level;
      foreach (amp_history[k])
        sum += amp_history[k];
      for (int k = 6; k > 0; k--)
        amp_history[k] = amp_history[k - 1];
      amp_history[0] = level;
      flags[i] = ta || (cfg_amp_en && sum < cfg_amp_thresh);

      if (flags[i] && !defect_open && !rec_on && t >= end_from) begin
        defect_open = 1;
        defect_g0 = index + i;
        defect_drop_word = (index + i + 8192) >> 2;
        defect_plan[t + 3] = 1;
      end
    end

    word_data[n_words] = data;
    word_flags[n_words] = flags;
    word_cycle[n_words] = t;
    model.put_word(index, data, flags);

    if (request)
      last_request_cycle = t;
    if (request && !rec_on)
      start_recovery(t, index);

    if (rec_on && rec_t_b < 0 && n_words == (rec_field_start >> 2) + T_B_WORDS - 1)
      rec_t_b = t;
    if (rec_on && rec_t_x < 0 && n_words == (rec_s0 >> 2) + LATE_WORDS)
      rec_t_x = t;

    if (defect_open && !rec_on && n_words == defect_drop_word) begin
      defect_open = 0;
      defect_plan[t + 3] = 0;
    end

    n_samples += 4;
    n_words++;
  endfunction

  // ------------------------------------------------------------------
  // RECOVERY START AND END
  function automatic void start_recovery(int t, int index);
    logic [31:0] value;
    rec_on = 1;
    rec_cycle = t;
    rec_field_start = index;
    rec_g0 = defect_g0;
    rec_s0 = defect_g0 & ~3;
    rec_monitor = cfg_monitor;
    rec_bytes = 0;
    rec_t_a = -1;
    rec_t_b = -1;
    rec_t_s = -1;
    rec_t_x = -1;
    rec_late = 0;
    pulse_cycle.delete();
    pulse_data.delete();
    pulse_flags.delete();
    rec_cfg.t0 = int'($signed(cfg_target[7:0]));
    rec_cfg.t1 = int'($signed(cfg_target[15:8]));
    rec_cfg.t2 = int'($signed(cfg_target[23:16]));
    rec_cfg.penalty = cfg_penalty;
    rec_cfg.margin = cfg_margin;
    rec_cfg.min_unerased = cfg_min_unerased;
    rec_pattern = new[FIELD_LEN];
    for (int k = 0; k < FIELD_LEN; k++)
      rec_pattern[k] = (symbol_at(index + k) > 0);
    busy_plan[t + 3] = 1;

    rec_early_fail = 0;
    cand_n_snap.delete();
    cand_value.delete();
    if (!defect_open || index - rec_s0 > GAP_MAX) begin
      rec_early_fail = 1;
    end else begin
      find_snapshots(rec_g0);
      if (cand_n_snap.size() == 0)
        rec_early_fail = 1;
    end
    rec_n_gap = (index - rec_s0 + W - 1) / W;
    if (!defect_open)
      rec_n_gap = 0;
    if (rec_early_fail)
      busy_plan[t + 8] = 0;
    if (rec_early_fail && defect_open)
      defect_plan[t + 8] = 0;
  endfunction

  // boundary is the first cycle whose word is taken after the end.
  function automatic void close_recovery(int boundary);
    rec_on = 0;
    if (defect_open)
      defect_open = 0;
    mark_end(boundary);
    recoveries_ended++;
    rec_truth = 0;
    rec_expect_accept = 0;
    rec_expect_fail = 0;
  endfunction

  // ------------------------------------------------------------------
  // LATENCY RECORDS
  function automatic void record_latency(int lane, int bank, int value);
    latency_seen = 1;
    if (value < latency_min[lane][bank])
      latency_min[lane][bank] = value;
    if (value > latency_max[lane][bank])
      latency_max[lane][bank] = value;
  endfunction

  function automatic void latency_clear();
    latency_seen = 0;
    foreach (latency_min[lane, bank]) begin
      latency_min[lane][bank] = 1000;
      latency_max[lane][bank] = -1;
    end
  endfunction

  // ------------------------------------------------------------------
  // PREDICTED PHASE AND LANE WORDS
  function automatic int first_lane_word(int n_snap, logic [59:0] snap);
    loop_state_t state;
    logic [23:0] phase;
    int whole;
    state = snap;
    phase = predict_phase(state, n_snap, rec_s0);
    whole = int'($signed(phase[23:16]));
    return (rec_s0 + whole - 1) >>> 2;
  endfunction

  // ------------------------------------------------------------------
  // CHECKS OF A FINISHED RECOVERY
  function automatic bit state_matches(int candidate, int n_out, bit accepted_seen, logic [2:0] slip_seen,
                                       logic [59:0] state_seen, output recovery_t r);
    loop_state_t snap;
    snap = cand_value[candidate];
    model.recover(rec_g0, rec_field_start, cand_n_snap[candidate], snap, rec_pattern, rec_cfg, n_out, r);
    return r.accepted == accepted_seen && r.state_out == state_seen && (!accepted_seen || r.slip == slip_seen);
  endfunction

  function automatic void finish_recovery(int t_out, bit done_seen, logic [2:0] slip_seen, logic [59:0] state_seen);
    recovery_t r;
    recovery_t best;
    int chosen;
    int n_out;
    int lane;
    int word;
    int found;
    int k;
    int first_beat;
    int last_gap_beat;
    int distance;
    real phase_error;
    real offset_error;
    real allowed;
    real truth;
    int frequency_error;
    int n_c;
    loop_state_t out_state;
    loop_state_t snap_state_used;

    n_out = n_history[(t_out - 8) & 63] + 32;
    chosen = -1;
    for (int c = 0; c < cand_n_snap.size(); c++)
      if (chosen < 0 && state_matches(c, n_out, done_seen, slip_seen, state_seen, r)) begin
        chosen = c;
        best = r;
      end
    if (chosen < 0) begin
      void'(state_matches(0, n_out, done_seen, slip_seen, state_seen, best));
      chosen = 0;
      fail($sformatf("recovery of g0 %0d field %0d: ls_out_state %h %s slip %0d, model %h %s slip %0d (n_snap %0d, n_out %0d, decision %0d, fraction %0d, R %0d %0d %0d, metrics %p)",
                     rec_g0, rec_field_start, state_seen, done_seen ? "done" : "fail", $signed(slip_seen),
                     best.state_out, best.accepted ? "done" : "fail", $signed(best.slip), cand_n_snap[0], n_out,
                     best.decision, best.fraction, best.r_minus, best.r_zero, best.r_plus, best.metric));
    end

    last_accepted = best.accepted;
    last_failed = !best.accepted;
    last_late = 0;
    last_slip = best.accepted ? best.decision : 0;
    last_fraction = best.fraction;
    last_state = state_seen;
    last_dn = rec_field_start + FIELD_LEN / 2 - cand_n_snap[chosen];
    last_margin = best.second - best.metric[best.decision + 3];
    last_unerased = best.unerased;

    if (best.n_gap != rec_n_gap)
      fail($sformatf("bench and model disagree on the gap beats: %0d and %0d", rec_n_gap, best.n_gap));

    // First four pair requests in monitor modes 1 and 2
    if (rec_monitor == 1 || rec_monitor == 2) begin
      lane = rec_monitor - 1;
      for (k = 0; k < 4; k++) begin
        word = first_lane_word(cand_n_snap[chosen], cand_value[chosen]) + 2 * k + lane;
        found = -1;
        for (int p = 0; p < pulse_cycle.size(); p++)
          if (found < 0 && pulse_cycle[p] > rec_t_s + k && pulse_data[p] == word_data[word] && pulse_flags[p] == word_flags[word])
            found = p;
        if (found < 0) begin
          fail($sformatf("lane %s word %0d (request in cycle %0d) never shown in monitor mode %0d",
                         lane ? "B" : "A", word, rec_t_s + k, rec_monitor));
        end else begin
          record_latency(lane, word & 15, pulse_cycle[found] - (rec_t_s + k) - LANE_STAGES);
          if (pulse_cycle[found] != rec_t_s + k + expected_latency + LANE_STAGES)
            fail($sformatf("lane %s word %0d (bank %0d) requested in cycle %0d shown in cycle %0d, expected %0d",
                           lane ? "B" : "A", word, word & 15, rec_t_s + k, pulse_cycle[found],
                           rec_t_s + k + expected_latency + LANE_STAGES));
        end
      end
    end

    // Every beat in monitor mode 3, back to back
    if (rec_monitor == 3) begin
      if (pulse_cycle.size() != best.n_gap + FIELD_BEATS)
        fail($sformatf("monitor mode 3 showed %0d beats, expected %0d", pulse_cycle.size(), best.n_gap + FIELD_BEATS));
      for (int b = 0; b < pulse_cycle.size() && b < best.n_gap + FIELD_BEATS; b++) begin
        logic [31:0] y;
        logic [3:0] e;
        for (int i = 0; i < 4; i++) begin
          y[8 * i +: 8] = best.beat_y[b * W + i];
          e[i] = best.beat_erased[b * W + i];
        end
        if (pulse_data[b] !== y || pulse_flags[b] !== e)
          fail($sformatf("beat %0d of %0d: samples %h flags %b, model %h %b", b, best.n_gap + FIELD_BEATS,
                         pulse_data[b], pulse_flags[b], y, e));
        if (b > 0 && pulse_cycle[b] != pulse_cycle[b - 1] + 1)
          fail($sformatf("replay paused between beats %0d and %0d (cycles %0d, %0d)", b - 1, b, pulse_cycle[b - 1], pulse_cycle[b]));
      end
      if (pulse_cycle.size() > 0) begin
        first_beat = pulse_cycle[0] - 1;
        if (first_beat != rec_t_s + 15)
          fail($sformatf("first beat in cycle %0d, expected 15 cycles after the first lane request in %0d", first_beat, rec_t_s));
        if (rec_t_a >= first_beat)
          fail($sformatf("first beat in cycle %0d, but the last pattern byte came in %0d", first_beat, rec_t_a));
        if (best.n_gap > 0 && pulse_cycle.size() >= best.n_gap) begin
          last_gap_beat = pulse_cycle[best.n_gap - 1] - 1;
          distance = t_out - last_gap_beat;
          if (distance > 64)
            fail($sformatf("decision %0d cycles after the last gap beat", distance));
          if (decision_cycles_min >= 0 && distance != decision_cycles_min)
            fail($sformatf("decision distance %0d differs from the earlier %0d", distance, decision_cycles_min));
          if (distance > decision_cycles_max)
            decision_cycles_max = distance;
          if (decision_cycles_min < 0)
            decision_cycles_min = distance;
          if (rec_field_start - rec_s0 == 4096) begin
            distance = pulse_cycle[best.n_gap - 1] - pulse_cycle[0] + 1;
            if (distance > replay_cycles_max)
              replay_cycles_max = distance;
          end
        end
      end
    end

    // Offset at the field centre, which comes from the loop's frequency error alone
    out_state = state_seen;
    snap_state_used = cand_value[chosen];
    if (rec_truth) begin
      if (rec_expect_accept && !best.accepted)
        fail($sformatf("recovery of field %0d not accepted (metrics %p, unerased %0d)", rec_field_start, best.metric, best.unerased));
      if (rec_expect_fail && best.accepted)
        fail($sformatf("recovery of field %0d accepted, slip %0d, where no evidence was left", rec_field_start, best.decision));
      if (best.accepted) begin
        n_c = rec_field_start + FIELD_LEN / 2;
        truth = real'($signed(predict_phase(snap_state_used, cand_n_snap[chosen], n_c) - phase_units(phi_true(n_c)))) / 65536.0;
        offset_error = (real'(best.decision) + real'(best.fraction) / 65536.0) - truth;
        phase_error = real'($signed(out_state.phase - phase_units(phi_true(n_out)))) / 65536.0;
        frequency_error = int'($signed(out_state.freq)) - int'($floor(freq_true * 16777216.0 + 0.5));
        allowed = OFFSET_TOLERANCE * (1.0 + real'(n_out - n_c) / real'(last_dn)) + 0.02;
        if (offset_error > OFFSET_TOLERANCE || offset_error < -OFFSET_TOLERANCE)
          fail($sformatf("measured offset %0.3f samples, true %0.3f (decision %0d, fraction %0d)",
                         truth + offset_error, truth, best.decision, best.fraction));
        if (phase_error > allowed || phase_error < -allowed)
          fail($sformatf("restored phase %0.3f samples off the true timing, allowed %0.3f", phase_error, allowed));
        if (real'(frequency_error) > OFFSET_TOLERANCE * 16777216.0 / real'(last_dn) + 2.0
            || real'(-frequency_error) > OFFSET_TOLERANCE * 16777216.0 / real'(last_dn) + 2.0)
          fail($sformatf("restored frequency %0d units off the true frequency (span %0d)", frequency_error, last_dn));
        $display("NOTE recovery at field %0d: offset %0.3f samples measured as %0d + %0d/65536, restored phase error %0.3f, frequency error %0d",
                 rec_field_start, truth, best.decision, best.fraction, phase_error, frequency_error);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // PER-CYCLE STEP

  always @(negedge clk)
    step();

  task automatic step();
    int t;
    bit take;
    bit request;
    bit ta;
    t = cycle;
    n_history[t & 63] = n_samples;
    if (!rst_n)
      high_cycles = 0;
    else
      high_cycles++;
    core_on_previous = core_on;
    core_on = scan_mode ? rst_n : (high_cycles >= 3);
    if (core_on)
      core_on_seen = 1;

    if (!core_on && core_on_previous)
      tracking_reset();

    drive_ready(t);
    check_outputs(t);

    // Inputs for this cycle
    eq_valid = 1'b0;
    eq_ta = 1'b0;
    fmt_relock_req = 1'b0;
    fmt_abort = 1'b0;
    take = 0;
    request = 0;
    if (stream_on && (stream_pct >= 100 || draw(100) < stream_pct)) begin
      eq_valid = 1'b1;
      eq_sample = stream_word(n_words);
      foreach (ta_from[i])
        if (n_words >= ta_from[i] && n_words < ta_to[i])
          eq_ta = 1'b1;
      if (slip_at.exists(n_words)) begin
        phi_offset += slip_at[n_words];
        slip_at.delete(n_words);
      end
      if (request_word == n_words && core_on) begin
        fmt_relock_req = 1'b1;
        request_word = -1;
      end
      if (abort_word == n_words) begin
        fmt_abort = 1'b1;
        abort_word = -1;
      end
      take = core_on;
      if (!core_on)
        eq_sample = mix32(t) ^ 32'h00ff00ff;
    end else begin
      eq_sample = mix32(t);
      if (request_without_word) begin
        fmt_relock_req = 1'b1;
        request_without_word = 0;
      end
    end
    if (abort_now) begin
      fmt_abort = 1'b1;
      abort_now = 0;
    end
    if (reset_noise && !core_on) begin
      fmt_relock_req = 1'b1;
      eq_ta = 1'b1;
    end

    // An abort closes what is open and wins over a request in the same cycle.
    if (fmt_abort && core_on) begin
      if (rec_on) begin
        last_abort_cycle = t;
        close_recovery(t + 1);
        if (t >= rec_cycle + 3) begin
          defect_plan[t + 1] = 0;
          busy_plan[t + 3] = 0;
          ready_quiet_until = t + 1;
        end else begin
          for (int c = t + 1; c <= t + 3; c++) begin
            busy_plan[c] = 2;
            defect_plan[c] = 2;
          end
          busy_plan[t + 4] = 0;
          defect_plan[t + 4] = 0;
          ready_quiet_until = t + 3;
        end
      end else if (defect_open) begin
        // fmt_defect is low from the next cycle, so the word taken in the
        // cycle before the abort was not taken in the defect and can open one.
        defect_open = 0;
        for (int word = n_words - 1; word >= 0 && word_cycle[word] >= t - 1; word--) begin
          word_in_defect[word] = 0;
          if (word_flags[word] != 4'b0)
            fail("bench schedule: an erasure falls next to an abort");
        end
        defect_plan[t + 1] = 0;
      end
    end
    request = fmt_relock_req && !fmt_abort;
    if (take)
      take_word(t, eq_sample, eq_ta, request);

    drive_pattern(t);
    drive_loop_state(t);
  endtask

  // ------------------------------------------------------------------
  // FORMATTER AND SOFT DETECTOR SIDES
  task automatic drive_pattern(int t);
    logic [7:0] value;
    fmt_pattern_valid = 1'b0;
    fmt_pattern = 8'(mix32(t + 17));
    if (rec_on && t >= rec_cycle + pattern_delay && (pattern_pct >= 100 || draw(100) < pattern_pct)) begin
      if (rec_bytes == FIELD_BYTES - 1 && n_words < pattern_last_word) begin
        // last byte held back
      end else if (rec_bytes < FIELD_BYTES) begin
        for (int i = 0; i < 8; i++)
          value[i] = rec_pattern[8 * rec_bytes + i];
        fmt_pattern_valid = 1'b1;
        fmt_pattern = value;
      end else if (pattern_hold) begin
        fmt_pattern_valid = 1'b1;
      end
    end else if (!rec_on && (pattern_hold || (reset_noise && !core_on))) begin
      fmt_pattern_valid = 1'b1;
    end
    if (fmt_pattern_valid && fmt_pattern_ready === 1'b1 && rec_on && rec_bytes < FIELD_BYTES) begin
      rec_bytes++;
      if (rec_bytes == FIELD_BYTES)
        rec_t_a = t;
    end
  endtask

  task automatic drive_ready(int t);
    if (ready_hold_low || monitor_switching)
      dr_ready = 1'b0;
    else
      dr_ready = (ready_pct >= 100 || draw(100) < ready_pct);
  endtask

  // The loop reports only well away from snapshot words, and always the
  // state that belongs to the next snapshot index, so that the snapshot
  // value is the same whichever cycle the design samples.
  task automatic drive_loop_state(int t);
    int position;
    int next_snap;
    logic [23:0] phase;
    ls_in_valid = 1'b0;
    position = n_words & 63;
    if (loop_reports && core_on && position >= 16 && position < 48 && (t & 7) == 0) begin
      next_snap = ((n_samples >> 8) + 1) << 8;
      if (!defect_open && !rec_on)
        phase = phase_units(phi_true(next_snap)) + 24'(mix32(next_snap ^ data_salt) % 64);
      else
        phase = 24'(mix32(t));
      ls_in_valid = 1'b1;
      ls_in_state = {loop_gain, 20'(loop_freq), phase};
      loop_last = ls_in_state;
    end
  endtask

  // ------------------------------------------------------------------
  // OUTPUT CHECKS
  task automatic check_outputs(int t);
    bit handshake;

    if (defect_plan.exists(t)) begin
      defect_expect = defect_plan[t];
      defect_plan.delete(t);
    end
    if (busy_plan.exists(t)) begin
      busy_expect = busy_plan[t];
      busy_plan.delete(t);
    end

    // The RTL ties the chain input of every scan output gate low, so no input
    // makes the gate's scan_mode pin visible at scan_out. The chains are joined
    // to these gates after placement and are checked by the scan shift simulation.
    if (scan_mode === 1'b0 && scan_out !== '0)
      fail($sformatf("scan_out is %h outside test mode", scan_out));

    if (!core_on || !core_on_previous) begin
      // Quiet outputs in reset and its first cycles
      if (!core_on_previous && (core_on_seen || t >= 2)) begin
        if (dr_valid !== 1'b0 || ls_out_valid !== 1'b0 || fmt_pattern_ready !== 1'b0 || fmt_done !== 1'b0
            || fmt_fail !== 1'b0 || fmt_busy !== 1'b0 || fmt_defect !== 1'b0 || fmt_slip !== 3'b0)
          fail($sformatf("outputs during core reset: dr_valid %b ls_out_valid %b ready %b done %b fail %b busy %b defect %b slip %b",
                         dr_valid, ls_out_valid, fmt_pattern_ready, fmt_done, fmt_fail, fmt_busy, fmt_defect, fmt_slip));
      end
      held_valid = 0;
      ls_out_known = 0;
      return;
    end

    if ($isunknown({dr_valid, ls_out_valid, fmt_pattern_ready, fmt_defect, fmt_busy, fmt_done, fmt_slip, fmt_fail}))
      fail($sformatf("unknown value on a control output after reset: dr_valid %b ls_out_valid %b ready %b defect %b busy %b done %b slip %b fail %b",
                     dr_valid, ls_out_valid, fmt_pattern_ready, fmt_defect, fmt_busy, fmt_done, fmt_slip, fmt_fail));
    if (dr_valid === 1'b1 && $isunknown({dr_sample, dr_erasure}))
      fail("unknown value on dr_sample or dr_erasure with dr_valid");
    if (ls_out_valid === 1'b1 && $isunknown(ls_out_state))
      fail("unknown value on ls_out_state with ls_out_valid");

    // Levels
    if (defect_expect != 2 && fmt_defect !== defect_expect[0])
      fail($sformatf("fmt_defect is %b, expected %0d", fmt_defect, defect_expect));
    if (busy_expect != 2 && fmt_busy !== busy_expect[0])
      fail($sformatf("fmt_busy is %b, expected %0d", fmt_busy, busy_expect));
    if (fmt_slip !== 3'b0 && fmt_done !== 1'b1)
      fail($sformatf("fmt_slip is %0d without fmt_done", fmt_slip));
    if (t > ready_quiet_until) begin
      bit ready_expected;
      ready_expected = rec_on && t >= rec_cycle + 4 && rec_bytes < FIELD_BYTES;
      if (rec_on && rec_early_fail && t > rec_cycle + 7)
        ready_expected = 0;
      if (rec_on && rec_late && t >= rec_t_x + 3)
        ready_expected = 0;
      if (rec_on && rec_early_fail && t == rec_cycle + 7) begin
        // low from T+7, whatever the bytes taken
      end else if (fmt_pattern_ready !== ready_expected)
        fail($sformatf("fmt_pattern_ready is %b, expected %b (bytes %0d)", fmt_pattern_ready, ready_expected, rec_bytes));
    end

    // ls_out_state holds between pulses
    if (ls_out_valid !== 1'b1 && ls_out_known && ls_out_state !== ls_out_last)
      fail("ls_out_state changed without ls_out_valid");
    ls_out_last = ls_out_state;
    ls_out_known = 1;

    // Pulses
    check_pulses(t);

    // Drain output
    if (monitor_switching) begin
      held_valid = 0;
    end else if (cfg_monitor == 0) begin
      if (held_valid && (dr_valid !== 1'b1 || dr_sample !== held_data || dr_erasure !== held_flags))
        fail("drain word changed while dr_ready was low");
      handshake = (dr_valid === 1'b1) && dr_ready;
      if (handshake)
        check_drain_word(t);
      held_valid = (dr_valid === 1'b1) && !dr_ready;
      held_data = dr_sample;
      held_flags = dr_erasure;
    end else begin
      held_valid = 0;
      if (dr_valid === 1'b1) begin
        if (rec_on && rec_t_s >= 0 && rec_monitor == cfg_monitor) begin
          pulse_cycle.push_back(t);
          pulse_data.push_back(dr_sample);
          pulse_flags.push_back(dr_erasure);
        end else if (!(cfg_monitor != 3 && t <= last_out_cycle + 12) && t > last_abort_cycle + 4) begin
          fail($sformatf("dr_valid in monitor mode %0d with no replay running (%s, last end %0d, last abort %0d)",
                         cfg_monitor, rec_on ? $sformatf("request in cycle %0d", rec_cycle) : "no recovery",
                         last_out_cycle, last_abort_cycle));
        end
      end
    end

    // Replay start, unless ingest took the word of T_x before the pattern and T_b were both in
    if (rec_on && rec_t_s < 0 && !rec_late) begin
      if (rec_t_a >= 0 && rec_t_b >= 0 && (rec_t_x < 0 || rec_t_a <= rec_t_x && rec_t_b <= rec_t_x))
        rec_t_s = (rec_t_a > rec_t_b ? rec_t_a : rec_t_b) + 8;
      else if (rec_t_x >= 0 && !rec_early_fail)
        rec_late = 1;
    end
  endtask

  task automatic check_pulses(int t);
    bit out_seen;
    out_seen = (ls_out_valid === 1'b1);
    if (!rec_on) begin
      if (out_seen || fmt_done === 1'b1 || fmt_fail === 1'b1)
        fail($sformatf("ls_out_valid %b fmt_done %b fmt_fail %b with no recovery", ls_out_valid, fmt_done, fmt_fail));
      return;
    end

    // Early end
    if (t == rec_cycle + 7 && rec_early_fail) begin
      if (rec_truth && rec_expect_accept)
        fail($sformatf("recovery of field %0d was to be accepted, but it has no defect or no clean snapshot", rec_field_start));
      if (fmt_fail === 1'b1 && !out_seen && fmt_done !== 1'b1) begin
        last_failed = 1;
        last_late = 0;
        last_accepted = 0;
        last_slip = 0;
        last_fraction = 0;
        last_out_cycle = t;
        close_recovery(t - 1);
        busy_plan[t + 1] = 0;
        defect_plan[t + 1] = 0;
        return;
      end
      fail($sformatf("no fmt_fail pulse in cycle T+7 = %0d (defect open %b, field %0d, s0 %0d)",
                     t, defect_open, rec_field_start, rec_s0));
      close_recovery(t - 1);
      return;
    end

    // Late end
    if (rec_late && t == rec_t_x + 3) begin
      if (fmt_fail !== 1'b1 || out_seen || fmt_done === 1'b1)
        fail($sformatf("late pattern: ls_out_valid %b fmt_done %b fmt_fail %b in T_x + 3, expected a lone fmt_fail (T %0d, T_x %0d, T_a %0d)",
                       ls_out_valid, fmt_done, fmt_fail, rec_cycle, rec_t_x, rec_t_a));
      last_failed = 1;
      last_late = 1;
      last_accepted = 0;
      last_slip = 0;
      last_fraction = 0;
      last_out_cycle = t;
      close_recovery(t - 1);
      busy_plan[t + 1] = 0;
      defect_plan[t + 1] = 0;
      return;
    end

    if (out_seen || fmt_done === 1'b1 || fmt_fail === 1'b1) begin
      if (rec_early_fail || !out_seen || (fmt_done === fmt_fail) || rec_t_s < 0 || t <= rec_t_s) begin
        fail($sformatf("unexpected end pulses: ls_out_valid %b fmt_done %b fmt_fail %b (T %0d, T_s %0d)",
                       ls_out_valid, fmt_done, fmt_fail, rec_cycle, rec_t_s));
        close_recovery(t - 1);
        return;
      end
      finish_recovery(t, fmt_done === 1'b1, fmt_slip, ls_out_state);
      last_out_cycle = t;
      close_recovery(t - 1);
      busy_plan[t + 1] = 0;
      defect_plan[t + 1] = 0;
      return;
    end

    if (rec_t_s >= 0 && t > rec_t_s + rec_n_gap + FIELD_BEATS + 400) begin
      fail($sformatf("recovery of field %0d never ended", rec_field_start));
      close_recovery(t + 1);
    end
  endtask

  // ------------------------------------------------------------------
  // DRAIN WORDS
  task automatic check_drain_word(int t);
    int match;
    int delay;
    drain_handshakes++;
    if (!word_data.exists(drain_next) || drain_next >= n_words) begin
      fail($sformatf("drain sent %h beyond the words taken (%0d)", dr_sample, n_words));
      return;
    end
    if (dr_sample !== word_data[drain_next] || dr_erasure !== word_flags[drain_next]) begin
      match = -1;
      if (drops_allowed)
        for (int w = drain_next + 1; w < n_words && match < 0; w++)
          if (word_data.exists(w) && word_data[w] === dr_sample && word_flags[w] === dr_erasure)
            match = w;
      if (match < 0) begin
        fail($sformatf("drain word %0d: %h flags %b, expected %h flags %b", drain_next, dr_sample, dr_erasure,
                       word_data[drain_next], word_flags[drain_next]));
        drain_next++;
        return;
      end
      drain_gaps++;
      drain_dropped += match - drain_next;
      gap_first_after = match;
      drain_next = match;
    end
    delay = t - word_cycle[drain_next];
    if (strict_depth && delay != expected_latency + DRAIN_STAGES)
      fail($sformatf("drain word %0d (bank %0d) taken in cycle %0d left in %0d: %0d cycles, expected %0d",
                     drain_next, drain_next & 15, word_cycle[drain_next], t, delay, expected_latency + DRAIN_STAGES));
    if (latency_by_phase) begin
      if (rec_on && rec_t_s >= 0 && t >= rec_t_s + READ_LATENCY + LANE_STAGES
          && t <= rec_t_s + rec_n_gap + FIELD_BEATS + READ_LATENCY + LANE_STAGES)
        record_latency(3, drain_next & 15, delay - DRAIN_STAGES);
      else if (!rec_on && strict_depth)
        record_latency(2, drain_next & 15, delay - DRAIN_STAGES);
    end
    drain_next++;
  endtask

  // ------------------------------------------------------------------
  // APB MASTER
  int apb_timeout;
  int apb_reset_cycles;
  int apb_wait_states;                                 // access-phase edges with pready low, last transfer

  // The bridge registers leave pready low from the first pclk edge of its reset on.
  always @(negedge pclk) begin
    if (presetn)
      apb_reset_cycles = 0;
    else
      apb_reset_cycles++;
    if (apb_reset_cycles >= 2 && apb_pready !== 1'b0)
      fail("apb_pready is not low during the APB reset");
  end

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
  endtask

  // One transfer, after which the caller is back in step with clk, so that
  // nothing it changes next meets a clk edge. ok is 0 when presetn cut it.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit ok);
    apb_transfer_on_pclk(write, address, wdata, rdata, slverr, ok);
    next_cycle();
  endtask

  task automatic apb_transfer_on_pclk(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                      output logic [31:0] rdata, output bit slverr, output bit ok);
    ok = 0;
    slverr = 0;
    rdata = 'x;
    @(negedge pclk);
    if (!presetn)
      return;
    apb_transfer_now(write, address, wdata, rdata, slverr, ok);
  endtask

  // Starts at a falling pclk edge, so that the next rising edge samples the setup phase.
  task automatic apb_transfer_now(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  output logic [31:0] rdata, output bit slverr, output bit ok);
    int waited;
    ok = 0;
    slverr = 0;
    rdata = 'x;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      if (!presetn) begin
        apb_idle();
        return;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        ok = 1;
        apb_wait_states = waited;
        if ($isunknown({apb_prdata, apb_pslverr}) && !write)
          fail($sformatf("unknown APB read data from %h", address));
        @(negedge pclk);
        apb_idle();
        return;
      end
      waited++;
      if (waited > apb_timeout) begin
        fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
        apb_idle();
        return;
      end
      @(negedge pclk);
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    bit ok;
    apb_transfer(1, address, value, rdata, slverr, ok);
    if (ok && slverr)
      fail($sformatf("APB write of %h to %h ended with pslverr", value, address));
    if (ok && !slverr)
      case (address)
        A_CTRL: begin
          cfg_amp_en = value[0];
          cfg_monitor = value[2:1];
          cfg_irq_en = value[3];
        end
        A_AMP_THRESH: cfg_amp_thresh = value[10:0];
        A_TARGET: cfg_target = value[23:0];
        A_PENALTY: cfg_penalty = value[11:0];
        A_MARGIN: cfg_margin = value[15:0];
        A_MIN_UNERASED: cfg_min_unerased = value[7:0];
        default: ;
      endcase
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value);
    bit slverr;
    bit ok;
    apb_transfer(0, address, 32'h0, value, slverr, ok);
    if (ok && slverr)
      fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic logic [31:0] ctrl_value(bit amp_en, int monitor, bit irq_en);
    return {28'h0, irq_en, 2'(monitor), amp_en};
  endfunction

  // The core changes mode some cycles before pready, so the drain output is
  // not judged and dr_ready is held low until the write has completed.
  task automatic set_monitor(int monitor);
    monitor_switching = 1;
    apb_write(A_CTRL, ctrl_value(cfg_amp_en, monitor, cfg_irq_en));
    next_cycle(2);
    monitor_switching = 0;
  endtask

  // ------------------------------------------------------------------
  // TEST HELPERS
  task automatic next_cycle(int count = 1);
    repeat (count) @(posedge clk);
    #100ps;
  endtask

  task automatic wait_words(int target);
    int start;
    start = cycle;
    while (n_words < target) begin
      next_cycle();
      if (cycle - start > 200000) begin
        fail($sformatf("stream never reached word %0d", target));
        return;
      end
    end
  endtask

  // A defect from the next word on finds the second snapshot after the last
  // recovery, or a later one.
  task automatic wait_clean_snapshot();
    wait_words(clean_snapshot_from() / 4);
  endtask

  task automatic wait_recovery_end();
    int ended_before;
    int start;
    ended_before = recoveries_ended;
    start = cycle;
    while (recoveries_ended == ended_before && rec_on) begin
      next_cycle();
      if (cycle - start > 20000) begin
        fail("recovery did not end");
        return;
      end
    end
  endtask

  task automatic wait_recovery_start();
    int start;
    start = cycle;
    while (!rec_on) begin
      next_cycle();
      if (cycle - start > 20000) begin
        fail("recovery never started");
        return;
      end
    end
  endtask

  task automatic wait_replay_start();
    int start;
    start = cycle;
    while (rec_on && rec_t_s < 0) begin
      next_cycle();
      if (cycle - start > 20000) begin
        fail("replay never started");
        return;
      end
    end
  endtask

  task automatic wait_drain_empty(int limit = 12000);
    int start;
    start = cycle;
    while (drain_next < n_words) begin
      next_cycle();
      if (cycle - start > limit) begin
        fail($sformatf("drain stopped at word %0d of %0d", drain_next, n_words));
        return;
      end
    end
    next_cycle(20);
    if (dr_valid === 1'b1)
      fail("dr_valid after every word was drained");
  endtask

  task automatic core_reset(int low_cycles);
    next_cycle();
    rst_n = 1'b0;
    next_cycle(low_cycles);
    rst_n = 1'b1;
  endtask

  // Both resets go low together for three pclk cycles. The order of release
  // is free, so the reset tests release one of them later.
  task automatic power_on(int apb_lag = 0);
    rst_n = 1'b0;
    presetn = 1'b0;
    next_cycle(16);
    if (apb_lag >= 0) begin
      rst_n = 1'b1;
      next_cycle(apb_lag);
      presetn = 1'b1;
    end else begin
      presetn = 1'b1;
      next_cycle(-apb_lag);
      rst_n = 1'b1;
    end
    next_cycle(10);
  endtask

  // Called at a falling pclk edge. rst_n rises just after the last clk edge
  // before the next rising pclk edge, so that a setup phase driven now is
  // sampled at the first pclk edge after the release.
  task automatic release_core_before_pclk();
    real pclk_rise;
    pclk_rise = $realtime + 2.5;
    @(posedge clk);
    while ($realtime + period_ns + 0.15 < pclk_rise)
      @(posedge clk);
    #100ps;
    rst_n = 1'b1;
  endtask

  // Schedules an asperity of the given words and a request, both relative to now.
  task automatic defect_and_request(int lead, int ta_words, int request_after, real slip);
    int first_word;
    first_word = n_words + lead;
    ta_from.push_back(first_word);
    ta_to.push_back(first_word + ta_words);
    slip_at[first_word] = slip;
    request_word = first_word + request_after;
  endtask

  task automatic set_loop(real frequency_ppm, real loop_error_ppm, real phase, real gain_scale);
    freq_true = frequency_ppm * 1.0e-6;
    loop_freq = int'($floor((frequency_ppm + loop_error_ppm) * 1.0e-6 * 16777216.0 + 0.5));
    phi_offset = phase;
    amplitude = gain_scale;
    loop_gain = 16'(int'($floor(4096.0 / gain_scale + 0.5)));
  endtask

  // Sets the loop's frequency error so that a gap of about span samples
  // ends with the given offset. Timing recovery reports it from now on.
  task automatic aim_offset(real samples, int span);
    loop_freq = int'($floor((freq_true + samples / real'(span)) * 16777216.0 + 0.5));
  endtask

  task automatic expect_result(bit accept, bit failure);
    rec_truth = 1;
    rec_expect_accept = accept;
    rec_expect_fail = failure;
  endtask

  task automatic check_last_result(string what);
    logic [31:0] value;
    logic [31:0] expected;
    apb_read(A_LAST_RESULT, value);
    expected = {16'(last_fraction), 10'h0, last_late, last_failed, 1'b0, 3'(last_slip)};
    if (value !== expected)
      fail($sformatf("%s: LAST_RESULT %h, expected %h", what, value, expected));
  endtask

  // One recovery with everything waited for.
  task automatic recovery(int lead, int ta_words, int request_after, real slip);
    int target;
    target = n_words + lead + request_after + 1;
    defect_and_request(lead, ta_words, request_after, slip);
    wait_words(target);
    wait_recovery_end();
    ta_from.delete();
    ta_to.delete();
  endtask

  // Asperity words spread over the gap and the field, so that their flags
  // pass every position of the replay window. The first one opens the defect.
  task automatic comb_recovery(int gap_words, int spacing, int skew);
    int first_word;
    int field_word;
    first_word = n_words + 4;
    field_word = first_word + gap_words;
    ta_from.push_back(first_word);
    ta_to.push_back(first_word + 1);
    for (int word = first_word + 2 + skew; word < field_word + T_B_WORDS; word += spacing) begin
      ta_from.push_back(word);
      ta_to.push_back(word + 1);
    end
    request_word = field_word;
    wait_words(field_word + 1);
    wait_recovery_end();
    ta_from.delete();
    ta_to.delete();
  endtask

  // ------------------------------------------------------------------
  // FIGURES
  function automatic string lane_name(int lane);
    case (lane)
      0: return "lane A";
      1: return "lane B";
      2: return "drain alone";
      default: return "drain with replay";
    endcase
  endfunction

  task automatic print_latency();
    int low;
    int high;
    low = 1000;
    high = -1;
    // Beside a replay the drain's latency is the smallest delay seen on the bank.
    foreach (latency_min[lane, bank]) begin
      if (latency_max[lane][bank] >= 0) begin
        if (latency_min[lane][bank] < low)
          low = latency_min[lane][bank];
        if (lane == 3 && latency_min[lane][bank] > high)
          high = latency_min[lane][bank];
        if (lane != 3 && latency_max[lane][bank] > high)
          high = latency_max[lane][bank];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      string line;
      line = "";
      for (int bank = 0; bank < 16; bank++)
        line = {line, $sformatf(" %0d", latency_max[lane][bank] >= 0 ? latency_min[lane][bank] : -1)};
      $display("NOTE read latency by bank, %s:%s", lane_name(lane), line);
    end
    if (high >= 0) begin
      $display("FIGURE read_latency_max %0d", high);
      $display("FIGURE read_latency_min %0d", low);
    end
    check_latency();
  endtask

  // Beside a replay the drain may wait for a free bank, so there only its
  // shortest delay on a bank is a read latency.
  task automatic check_latency();
    int low;
    int high;
    for (int lane = 0; lane < 4; lane++)
      for (int bank = 0; bank < 16; bank++)
        if (latency_max[lane][bank] >= 0) begin
          low = latency_min[lane][bank];
          high = (lane == 3) ? low : latency_max[lane][bank];
          if (low != expected_latency || high != expected_latency)
            fail($sformatf("read latency of %s on bank %0d measured %0d to %0d cycles, expected %0d",
                           lane_name(lane), bank, low, high, expected_latency), 1);
        end
  endtask

  task automatic require_all_banks(int lane, string what);
    for (int bank = 0; bank < 16; bank++)
      if (latency_max[lane][bank] < 0)
        fail($sformatf("%s: no latency measured on bank %0d", what, bank));
  endtask

  // ------------------------------------------------------------------
  // TESTS
  task automatic bring_up(int apb_lag = 0);
    logic [31:0] identity;
    power_on(apb_lag);
    apb_read(A_ID, identity);
    if (identity !== 32'h52444300 + W)
      fail($sformatf("ID reads %h, expected %h", identity, 32'h52444300 + W));
    $display("FIGURE replay_width %0d", W);
  endtask

  task automatic finish_stream();
    stream_on = 0;
    ready_pct = 100;
    ready_hold_low = 0;
    next_cycle(40);
    if (cfg_monitor != 0)
      set_monitor(0);
    wait_drain_empty();
  endtask

  // Sustained traffic with continuous ingest, defects and replays while the drain runs.
  task automatic test_workload();
    int tap0;
    int tap1;
    int tap2;
    int penalty;
    int ta_words;
    int after;
    int start;
    int replays;
    bring_up();
    set_loop(120.0, 0.0, 0.3, 1.05);
    ready_pct = 97;
    stream_on = 1;
    start = cycle;
    wait_words(400);
    replays = 0;
    for (int i = 0; i < 20; i++) begin
      ta_words = 4 + draw(300);
      after = ta_words - 2 + draw(8);
      if (draw(4) == 0)
        after = ta_words + 200 + draw(600);
      pattern_delay = (draw(3) == 0) ? 60 : 0;
      pattern_pct = (draw(2) == 0) ? 100 : 40;
      noise_span = 3 + 2 * draw(20);
      // Draws go one a statement, since simulators order the operands of an expression differently.
      tap0 = 12 + draw(9);
      tap1 = 26 + draw(13);
      tap2 = 12 + draw(9);
      apb_write(A_TARGET, {8'h0, 8'(tap2), 8'(tap1), 8'(tap0)});
      penalty = (draw(4) == 0) ? 8 : 160;
      penalty = draw(penalty);
      apb_write(A_PENALTY, penalty);
      apb_write(A_MARGIN, draw(48));
      apb_write(A_MIN_UNERASED, draw(FIELD_LEN + 8));
      aim_offset(draw_real(-1.5, 1.5), 2000);
      recovery(80, ta_words, after, draw_real(-1.0, 1.0));
      check_last_result("workload");
      replays++;
      wait_words(n_words + 150 + draw(300));
    end
    pattern_delay = 0;
    pattern_pct = 100;
    stream_on = 0;
    ready_pct = 100;
    wait_drain_empty();
    $display("NOTE workload: %0d words in %0d cycles, %0d drained, %0d recoveries",
             n_words, cycle - start, drain_handshakes, replays);
    $display("FIGURE cycles %0d", cycle - start);
    $display("FIGURE drain_words %0d", drain_handshakes);
  endtask

  // Drain latency on every bank, alone and beside a 4,096-sample replay.
  task automatic test_drain_latency();
    int first_word;
    bring_up();
    data_mode = DATA_HASH;
    latency_by_phase = 1;
    strict_depth = 1;
    stream_on = 1;
    wait_words(300);

    first_word = n_words + 4;
    ta_from.push_back(first_word);
    ta_to.push_back(first_word + 1);
    request_word = first_word + 1024;
    wait_words(first_word + 1025);
    strict_depth = 0;
    stream_pct = 50;
    wait_recovery_end();
    stream_pct = 100;
    wait_words(n_words + 200);
    finish_stream();
    require_all_banks(2, "drain alone");
    require_all_banks(3, "drain beside a replay");
    print_latency();
  endtask

  // Replay lanes A and B through monitor modes 1 and 2, first word on every bank.
  task automatic test_lane_latency();
    int word;
    logic [31:0] value;
    bring_up();
    data_mode = DATA_HASH;
    set_loop(0.0, 0.0, 0.2, 1.0);
    // Each defect waits for a clean snapshot after the last recovery, so the
    // stream outgrows the buffer while the drain pauses, and it overruns once.
    drops_allowed = 1;
    // The drain's clock gate is also enabled while words wait for the drain.
    // In modes 1 to 3 the drain reads nothing, so every word that a recovery
    // takes keeps it enabled from the request to the last lane word, and the
    // gate's own monitor term cannot change what the port shows.
    set_monitor(1);
    stream_on = 1;
    wait_words(300);
    for (int lane = 0; lane < 2; lane++) begin
      if (lane == 1) begin
        stream_on = 0;
        next_cycle(10);
        set_monitor(2);
        stream_on = 1;
      end
      for (int bank = 0; bank < 16; bank++) begin
        wait_clean_snapshot();
        word = n_words + 4;
        while (((word - 1 + lane) & 15) != bank)
          word++;
        ta_from.push_back(word);
        ta_to.push_back(word + 1);
        request_word = word + 3;
        wait_words(word + 4);
        wait_replay_start();
        stream_on = 0;
        wait_recovery_end();
        ta_from.delete();
        ta_to.delete();
        stream_on = 1;
      end
    end
    finish_stream();
    apb_read(A_DROP_COUNT, value);
    if (drain_gaps > 1 || value !== drain_dropped)
      fail($sformatf("after the monitor modes: %0d gaps, %0d words skipped, DROP_COUNT %0d", drain_gaps, drain_dropped, value));
    require_all_banks(0, "lane A");
    require_all_banks(1, "lane B");
    print_latency();
  endtask

  // Replay beats and decision timing through monitor mode 3, with the pattern early, late and with gaps.
  task automatic test_replay_timing();
    int first_word;
    int abort_offset[5];
    int late_offsets[3];
    string outcome;
    logic [31:0] value;
    abort_offset = '{0, 7, 30, 60, 160};
    bring_up();
    set_loop(300.0, 0.0, -0.4, 0.9);
    aim_offset(1.8, 4400);
    drops_allowed = 1;
    set_monitor(3);
    stream_on = 1;
    wait_words(300);

    // A request during a recovery is ignored, and settings written now serve the next one
    expect_result(1, 0);
    defect_and_request(4, 1, 1024, 0.0);
    wait_words(n_words + 1050);
    request_word = n_words + 3;
    apb_read(A_STATUS, value);
    if (value !== 32'h6)
      fail($sformatf("STATUS %h during a recovery, expected 6", value));
    apb_write(A_TARGET, 32'h00142814);
    apb_write(A_PENALTY, 32'd80);
    apb_write(A_MIN_UNERASED, 32'd40);
    wait_recovery_end();
    ta_from.delete();
    ta_to.delete();
    check_last_result("4,096-sample gap");
    aim_offset(-0.7, 500);
    wait_words(n_words + 200);

    pattern_delay = 70;
    expect_result(1, 0);
    recovery(4, 6, 20, 0.0);
    aim_offset(2.1, 600);
    wait_words(n_words + 150);

    pattern_delay = 0;
    pattern_pct = 30;
    expect_result(1, 0);
    recovery(4, 3, 40, 0.0);
    wait_words(n_words + 150);

    pattern_pct = 100;
    pattern_hold = 1;
    recovery(4, 2, 10, 0.0);
    pattern_hold = 0;
    wait_words(n_words + 150);

    // Abort at several points of the replay
    foreach (abort_offset[i]) begin
      first_word = n_words + 4;
      ta_from.push_back(first_word);
      ta_to.push_back(first_word + 2);
      request_word = first_word + 300;
      wait_words(first_word + 301);
      wait_replay_start();
      next_cycle(rec_t_s - cycle + abort_offset[i]);
      abort_now = 1;
      next_cycle(10);
      if (rec_on)
        fail("recovery still running after fmt_abort");
      ta_from.delete();
      ta_to.delete();
      wait_words(n_words + 150);
    end

    // Abort and request in one cycle
    first_word = n_words + 4;
    ta_from.push_back(first_word);
    ta_to.push_back(first_word + 2);
    request_word = first_word + 6;
    abort_word = first_word + 6;
    wait_words(first_word + 20);
    if (rec_on || defect_open)
      fail("abort beside a request left a recovery or a defect");
    ta_from.delete();
    ta_to.delete();

    // Request without a defect, and a request with no word taken
    request_word = n_words + 4;
    wait_words(n_words + 20);
    check_last_result("request without a defect");
    stream_on = 0;
    next_cycle(5);
    request_without_word = 1;
    next_cycle(10);
    if (rec_on)
      fail("a request with no word taken started a recovery");
    stream_on = 1;
    wait_words(n_words + 100);

    // Erasures on every window position while the phase drifts by up to 16 samples.
    // The stream keeps a frequency offset, so that no drained word repeats an earlier one.
    for (int i = 0; i < 4; i++) begin
      set_loop(300.0, 0.0, 0.0, 0.9);
      phi_offset = -3.5 - freq_true * real'(4 * (n_words + 200));
      aim_offset(15.0, 4 * (700 + 100 * i) + FIELD_LEN + 128);
      wait_words(n_words + 200);
      comb_recovery(700 + 100 * i, 2 + i, i);
    end
    wait_words(n_words + 100);

    // Late pattern with the longest gap. The last byte is held until the word
    // s0/4 + 4,096 has replaced the first gap word, then until the cycle after
    // T_x, and then it comes exactly in T_x, where the replay still starts and
    // every beat must come from the samples first taken for its indices.
    late_offsets = '{65, 2, 1};
    foreach (late_offsets[i]) begin
      set_loop(300.0, 0.0, 0.0, 0.9);
      first_word = n_words + 200;
      phi_offset = 0.4 - freq_true * real'(4 * (first_word + 1024));
      ta_from.push_back(first_word);
      ta_to.push_back(first_word + 1);
      request_word = first_word + 2048;
      pattern_last_word = first_word + LATE_WORDS + late_offsets[i];
      pattern_hold = (late_offsets[i] > 1);
      wait_words(first_word + 2049);
      wait_recovery_end();
      pattern_hold = 0;
      pattern_last_word = -1;
      ta_from.delete();
      ta_to.delete();
      if (last_late != (late_offsets[i] > 1))
        fail($sformatf("late pattern %0d words after s0/4 + %0d: the bench expected %s", late_offsets[i], LATE_WORDS,
                       last_late ? "a late fail" : "a replay"));
      check_last_result("late pattern");
      if (last_late)
        outcome = "late fail";
      else
        outcome = last_accepted ? "done" : "fail";
      $display("NOTE late pattern, last byte held to word s0/4 + %0d: %s in cycle %0d", LATE_WORDS + late_offsets[i] - 1,
               outcome, last_out_cycle);
      wait_words(n_words + 150);
    end

    // The drain paused in monitor mode 3 and overran, so one gap of the counted size is allowed
    finish_stream();
    apb_read(A_DROP_COUNT, value);
    if (drain_gaps > 1 || value !== drain_dropped)
      fail($sformatf("after the monitor mode: %0d gaps, %0d words skipped, DROP_COUNT %0d", drain_gaps, drain_dropped, value));
    if (replay_cycles_max >= 0)
      $display("FIGURE replay_cycles %0d", replay_cycles_max);
    else
      fail("no 4,096-sample replay was timed");
    if (decision_cycles_max >= 0)
      $display("FIGURE decision_cycles %0d", decision_cycles_max);
  endtask

  // Core reset alone, in a replay and in an APB transfer, then a defect at once.
  task automatic test_core_reset();
    logic [31:0] value;
    bit slverr;
    bit ok;
    bring_up(-7);
    set_loop(-400.0, 0.0, 0.1, 1.1);
    apb_write(A_MARGIN, 20);
    ready_pct = 90;
    stream_on = 1;
    wait_words(400);

    // Reset in the middle of a replay, with an APB read in flight
    defect_and_request(4, 50, 60, 1.0);
    wait_words(n_words + 70);
    wait_replay_start();
    next_cycle(30);
    fork
      begin
        apb_transfer(0, A_MARGIN, 0, value, slverr, ok);
        if (!ok)
          fail("APB read cut by the core reset never completed");
        else if (!slverr && value !== 32'd20 && value !== 32'd16)
          fail($sformatf("APB read across the core reset returned %h", value));
      end
      begin
        @(negedge pclk);
        @(negedge pclk);
        @(negedge pclk);
        next_cycle();
        rst_n = 1'b0;
      end
    join
    ta_from.delete();
    ta_to.delete();
    request_word = -1;
    next_cycle(20);

    // Accesses during the reset end with pslverr after exactly two wait states
    apb_transfer(1, A_MARGIN, 32'h55, value, slverr, ok);
    if (!ok || !slverr)
      fail("APB write during the core reset did not end with pslverr");
    else if (apb_wait_states != 2)
      fail($sformatf("APB write during the core reset ended after %0d wait states, expected 2", apb_wait_states));
    apb_transfer(0, A_ID, 0, value, slverr, ok);
    if (!ok || !slverr)
      fail("APB read during the core reset did not end with pslverr");
    else if (apb_wait_states != 2)
      fail($sformatf("APB read during the core reset ended after %0d wait states, expected 2", apb_wait_states));

    // Release with a defect scheduled at once, and accesses right after
    ta_from.push_back(2);
    ta_to.push_back(5);
    request_word = 6;
    next_cycle(2);
    rst_n = 1'b1;
    while (!core_on)
      next_cycle();
    apb_transfer(0, A_MARGIN, 0, value, slverr, ok);
    if (!ok || slverr || value !== 32'd16)
      fail($sformatf("first APB read after the core reset: %h, pslverr %b", value, slverr));
    wait_words(40);
    check_last_result("defect at once after the core reset");
    ta_from.delete();
    ta_to.delete();
    apb_expect(A_TARGET, 32'h00102010, "TARGET after the core reset");
    apb_expect(A_PENALTY, 32'd64, "PENALTY after the core reset");
    apb_expect(A_STATUS, 32'd0, "STATUS after the core reset");

    // Defects while only a few snapshots are written
    wait_words(100);
    recovery(0, 2, 4, 0.0);
    wait_words(n_words + 40);
    recovery(0, 2, 4, 0.0);
    wait_words(n_words + 100);
    recovery(0, 6, 9, 0.0);

    // A recovery works after the reset
    aim_offset(-1.0, 190);
    wait_clean_snapshot();
    expect_result(1, 0);
    recovery(4, 20, 30, 0.0);
    check_last_result("recovery after the core reset");

    // Reset with the drain output stalled
    wait_words(n_words + 100);
    ready_hold_low = 1;
    next_cycle(30);
    core_reset(5);
    next_cycle(3);
    ready_hold_low = 0;
    wait_words(300);

    // Reset at every point of an APB transfer, and accesses in the first cycles after
    core_reset_in_transfers();

    // Reset while idle with an APB write in flight
    stream_on = 0;
    next_cycle(30);
    fork
      begin
        apb_transfer(1, A_PENALTY, 32'd99, value, slverr, ok);
        if (!ok)
          fail("APB write cut by the core reset never completed");
      end
      begin
        @(negedge pclk);
        @(negedge pclk);
        next_cycle();
        rst_n = 1'b0;
      end
    join
    next_cycle(10);
    rst_n = 1'b1;
    next_cycle(10);
    apb_expect(A_PENALTY, 32'd64, "PENALTY after a write cut by the core reset");
    stream_on = 1;
    wait_words(200);
    finish_stream();

    // Test mode takes the resets straight from the pins
    scan_mode = 1'b1;
    next_cycle(5);
    stream_on = 1;
    core_reset(4);
    wait_words(150);
    recovery(4, 3, 8, 0.0);
    finish_stream();
    apb_expect(A_ID, 32'h52444300 + W, "ID in test mode");
    scan_mode = 1'b0;
    next_cycle(5);
  endtask

  // Core reset alone at points spread over an APB transfer, with the stream
  // running. Each release is followed by a write whose setup phase is sampled
  // at the first pclk edge after rst_n rises, and by a word, a request and
  // pattern bytes in the first clk cycle in which the core takes inputs.
  task automatic core_reset_in_transfers();
    logic [31:0] value;
    bit slverr;
    bit ok;
    bit write;
    int first_errors;
    first_errors = 0;
    reset_noise = 1;
    for (int trial = 0; trial < 12; trial++) begin
      write = (trial % 2 == 0);
      apb_write(A_PENALTY, 100 + trial);
      apb_write(A_MARGIN, 20 + trial);

      // Transfer in flight when rst_n falls
      fork
        apb_transfer_on_pclk(write, write ? A_PENALTY : A_MARGIN, 200 + trial, value, slverr, ok);
        begin
          @(negedge pclk);
          next_cycle(2 * trial);
          rst_n = 1'b0;
        end
      join
      if (!ok)
        fail($sformatf("APB %s in flight at the core reset never completed", write ? "write" : "read"));
      else if (!write && !slverr && value !== 20 + trial)
        fail($sformatf("APB read in flight at the core reset returned %h, expected %h or pslverr", value, 20 + trial));
      next_cycle(4);

      // First cycle after the reset: the word that opens a defect and its request
      ta_from.push_back(0);
      ta_to.push_back(1);
      request_word = 0;
      fork
        apb_transfer_on_pclk(1, A_PENALTY, 300 + trial, value, slverr, ok);
        begin
          @(negedge pclk);
          release_core_before_pclk();
        end
      join
      next_cycle();
      if (!ok)
        fail("APB write at the first pclk edge after the core reset never completed");
      if (slverr)
        first_errors++;
      apb_expect(A_PENALTY, slverr ? 32'd64 : 300 + trial, "PENALTY after a write at the first pclk edge after the core reset");
      apb_expect(A_MARGIN, 32'd16, "MARGIN after the core reset");
      wait_recovery_end();
      check_last_result("request in the first cycle after the core reset");
      ta_from.delete();
      ta_to.delete();
      wait_words(n_words + 20 + 3 * trial);
    end
    reset_noise = 0;
    apb_write(A_PENALTY, 64);
    apb_write(A_MARGIN, 16);
    $display("NOTE core reset in transfers: %0d of 12 writes at the first pclk edge ended with pslverr", first_errors);
  endtask

  // APB reset alone at points spread over a transfer, with the core running.
  // The transfer whose setup phase is sampled at the first pclk edge after
  // presetn rises must complete with its own answer.
  task automatic apb_reset_in_transfers();
    logic [31:0] value;
    logic [31:0] first_value;
    bit slverr;
    bit ok;
    bit write;
    for (int trial = 0; trial < 12; trial++) begin
      write = (trial % 2 == 0);
      apb_write(A_PENALTY, 100 + trial);

      // Transfer in flight when presetn falls
      fork
        apb_transfer_on_pclk(write, write ? A_PENALTY : A_TARGET, 200 + trial, value, slverr, ok);
        begin
          @(negedge pclk);
          next_cycle(2 * trial);
          presetn = 1'b0;
        end
      join
      if (ok && slverr)
        fail($sformatf("APB %s before the APB reset ended with pslverr", write ? "write" : "read"));
      if (ok && !write && value !== {8'h0, cfg_target})
        fail($sformatf("APB read before the APB reset returned %h, expected %h", value, cfg_target));
      repeat (4) @(negedge pclk);

      // First pclk cycle after the reset
      presetn = 1'b1;
      apb_transfer_now(0, A_PENALTY, 0, first_value, slverr, ok);
      next_cycle();
      if (!ok || slverr || (first_value !== 100 + trial && !(write && first_value === 200 + trial)))
        fail($sformatf("read at the first pclk edge after the APB reset: %h, pslverr %b, complete %b (cut %s)",
                       first_value, slverr, ok, write ? "write" : "read"));
      next_cycle(60);
      apb_expect(A_PENALTY, first_value, "PENALTY some cycles after the APB reset");
      cfg_penalty = first_value;
      apb_expect(A_TARGET, {8'h0, cfg_target}, "TARGET kept over the APB reset");
      apb_expect(A_MARGIN, cfg_margin, "MARGIN kept over the APB reset");
    end
    apb_write(A_PENALTY, 50);
  endtask

  // APB reset alone and the register map.
  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] first_value;
    bit slverr;
    bit ok;
    logic [11:0] bad[6];
    bring_up(9);

    // Reset values
    apb_expect(A_CTRL, 32'h0, "CTRL reset");
    apb_expect(A_AMP_THRESH, 32'h0, "AMP_THRESH reset");
    apb_expect(A_TARGET, 32'h00102010, "TARGET reset");
    apb_expect(A_PENALTY, 32'd64, "PENALTY reset");
    apb_expect(A_MARGIN, 32'd16, "MARGIN reset");
    apb_expect(A_MIN_UNERASED, 32'd64, "MIN_UNERASED reset");
    apb_expect(A_STATUS, 32'h0, "STATUS reset");
    apb_expect(A_DROP_COUNT, 32'h0, "DROP_COUNT reset");
    apb_expect(A_LAST_RESULT, 32'h0, "LAST_RESULT reset");

    // Widths
    apb_write(A_CTRL, 32'hFFFF_FFF9);
    apb_expect(A_CTRL, 32'h9, "CTRL width");
    apb_write(A_CTRL, 32'h0);
    apb_write(A_AMP_THRESH, 32'hFFFF_FFFF);
    apb_expect(A_AMP_THRESH, 32'h7FF, "AMP_THRESH width");
    apb_write(A_TARGET, 32'hFFFF_FFFF);
    apb_expect(A_TARGET, 32'hFF_FFFF, "TARGET width");
    apb_write(A_PENALTY, 32'hFFFF_FFFF);
    apb_expect(A_PENALTY, 32'hFFF, "PENALTY width");
    apb_write(A_MARGIN, 32'hFFFF_FFFF);
    apb_expect(A_MARGIN, 32'hFFFF, "MARGIN width");
    apb_write(A_MIN_UNERASED, 32'hFFFF_FFFF);
    apb_expect(A_MIN_UNERASED, 32'hFF, "MIN_UNERASED width");

    // Read-only registers keep their values
    apb_transfer(1, A_ID, 32'h0, value, slverr, ok);
    apb_expect(A_ID, 32'h52444300 + W, "ID after a write");
    apb_transfer(1, A_LAST_RESULT, 32'hFFFF_FFFF, value, slverr, ok);
    apb_expect(A_LAST_RESULT, 32'h0, "LAST_RESULT after a write");
    apb_write(A_STATUS, 32'hFFFF_FFFF);
    apb_expect(A_STATUS, 32'h0, "STATUS after a write");

    // Other addresses
    bad = '{12'h01C, 12'h02C, 12'h030, 12'h100, 12'hFFC, 12'h006};
    foreach (bad[i]) begin
      apb_transfer(1, bad[i], 32'h0, value, slverr, ok);
      if (!ok || !slverr)
        fail($sformatf("write to %h did not end with pslverr", bad[i]));
      apb_transfer(0, bad[i], 32'h0, value, slverr, ok);
      if (!ok || !slverr)
        fail($sformatf("read of %h did not end with pslverr", bad[i]));
    end
    apb_expect(A_PENALTY, 32'hFFF, "PENALTY after accesses elsewhere");
    apb_expect(A_MARGIN, 32'hFFFF, "MARGIN after accesses elsewhere");
    apb_write(A_TARGET, 32'h00102010);
    apb_write(A_MARGIN, 32'd16);
    apb_write(A_MIN_UNERASED, 32'd64);
    apb_write(A_AMP_THRESH, 32'd0);
    apb_write(A_PENALTY, 32'd50);

    // APB reset in mid-traffic with a recovery running
    set_loop(250.0, 0.0, -0.2, 0.95);
    aim_offset(0.9, 700);
    ready_pct = 95;
    stream_on = 1;
    wait_words(400);
    expect_result(1, 0);
    defect_and_request(4, 30, 40, 0.0);
    wait_words(n_words + 50);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (10) @(negedge pclk);
    presetn = 1'b1;
    wait_recovery_end();
    ta_from.delete();
    ta_to.delete();
    apb_expect(A_PENALTY, 32'd50, "PENALTY kept over the APB reset");
    check_last_result("recovery across the APB reset");

    // APB reset in the middle of a write, then an access in the first cycle after
    wait_words(n_words + 200);
    fork
      begin
        apb_transfer(1, A_PENALTY, 32'd77, value, slverr, ok);
      end
      begin
        @(negedge pclk);
        @(negedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
      end
    join
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    @(negedge pclk);
    apb_transfer(0, A_PENALTY, 0, first_value, slverr, ok);
    if (!ok || slverr || (first_value !== 32'd50 && first_value !== 32'd77))
      fail($sformatf("first read after the APB reset: %h, pslverr %b", first_value, slverr));
    next_cycle(300);
    apb_expect(A_PENALTY, first_value, "PENALTY after a write cut by the APB reset");
    cfg_penalty = first_value;

    // APB reset in the middle of a read, then a read of another register
    fork
      begin
        apb_transfer(0, A_ID, 0, value, slverr, ok);
      end
      begin
        @(negedge pclk);
        @(negedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
      end
    join
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    @(negedge pclk);
    apb_transfer(0, A_TARGET, 0, value, slverr, ok);
    if (!ok || slverr || value !== 32'h00102010)
      fail($sformatf("first read after a read cut by the APB reset: %h, pslverr %b", value, slverr));

    // APB reset at every point of a transfer, and a read at the first pclk edge after
    apb_reset_in_transfers();

    // The core still recovers with its configuration
    aim_offset(-0.5, 500);
    wait_words(n_words + 400);
    expect_result(1, 0);
    recovery(4, 10, 16, 0.0);
    check_last_result("recovery after the APB resets");
    finish_stream();
  endtask

  // Restored state at +/-2,000 ppm and 0 ppm, the offset at the frequency bound, and a loop frequency 500 ppm off.
  task automatic test_frequency();
    real ppm[7];
    real error_ppm[7];
    real field_phase[7];
    int gap[7];
    int field_word;
    int f_true;
    int f_out;
    int f_error;
    loop_state_t state;
    // The last two put the interpolation position 13 samples off at the field,
    // within the 15 samples that ingest holds beyond the field at T_b.
    ppm = '{2000.0, -2000.0, 0.0, 2000.0, 300.0, 0.0, 0.0};
    error_ppm = '{0.0, 0.0, 0.0, -450.0, 500.0, 0.0, 0.0};
    field_phase = '{0.3, 0.3, 0.3, 0.3, 0.3, 13.3, -13.3};
    gap = '{600, 600, 600, 1000, 1100, 600, 600};
    bring_up();
    for (int i = 0; i < 7; i++) begin
      if (i > 0) begin
        finish_stream();
        core_reset(5);
        next_cycle(5);
      end
      field_word = 300 + 4 + gap[i];
      set_loop(ppm[i], error_ppm[i], 0.0, 0.9 + 0.05 * i);
      phi_offset = field_phase[i] - freq_true * real'(4 * field_word);
      stream_on = 1;
      wait_words(300);
      expect_result(1, 0);
      recovery(4, 40, gap[i], 0.0);
      check_last_result("frequency bound");
      state = last_state;
      f_true = int'($floor(freq_true * 16777216.0 + 0.5));
      f_out = int'($signed(state.freq));
      f_error = loop_freq - f_true;
      if (f_error < 0)
        f_error = -f_error;
      if (f_error > 0 && (4 * (f_out - f_true) > f_error || 4 * (f_true - f_out) > f_error))
        fail($sformatf("restored frequency %0d, true %0d, loop %0d: error not reduced to a quarter", f_out, f_true, loop_freq));
      $display("NOTE frequency %0.0f ppm, loop %0.0f ppm off, phase %0.1f at the field: restored frequency %0d against %0d",
               ppm[i], error_ppm[i], field_phase[i], f_out, f_true);
      wait_words(n_words + 100);
    end

    // The restored frequency saturates beyond the 20-bit range
    for (int i = 0; i < 2; i++) begin
      finish_stream();
      core_reset(5);
      next_cycle(5);
      field_word = 300 + 4 + 120;
      set_loop(i == 0 ? 33000.0 : -33000.0, i == 0 ? -3000.0 : 3000.0, 0.0, 1.0);
      phi_offset = 0.3 - freq_true * real'(4 * field_word);
      stream_on = 1;
      wait_words(300);
      recovery(4, 20, 120, 0.0);
      state = last_state;
      if (last_accepted && int'($signed(state.freq)) != (i == 0 ? 524287 : -524288))
        fail($sformatf("restored frequency %0d, expected the 20-bit limit", int'($signed(state.freq))));
      if (!last_accepted)
        fail("recovery at the frequency limit not accepted");
      wait_words(n_words + 100);
    end
    finish_stream();
  endtask

  // Stream end, pauses, map groups in assembly, amplitude erasures and replays beside the drain.
  task automatic test_stream_end();
    int field_word;
    bring_up();
    data_mode = DATA_HASH;
    apb_write(A_AMP_THRESH, 32'd120);
    apb_write(A_CTRL, ctrl_value(1, 0, 0));
    ta_from.push_back(5);
    ta_to.push_back(6);
    zero_from = 80;
    zero_to = 88;
    stream_on = 1;
    wait_words(37);
    stream_on = 0;
    wait_drain_empty();
    abort_now = 1;
    next_cycle(10);

    // Everything taken leaves the drain during a pause
    stream_on = 1;
    wait_words(80);
    stream_on = 0;
    next_cycle(25);
    if (drain_next != n_words)
      fail($sformatf("drain holds %0d words during a pause", n_words - drain_next));
    apb_write(A_CTRL, ctrl_value(0, 0, 0));
    ta_from.delete();
    ta_to.delete();

    // Flags of words whose map group is still being written, drain caught up
    for (int group = 0; group < 6; group++) begin
      ta_from.push_back(96 + 16 * group + group * 3 % 16);
      ta_to.push_back(97 + 16 * group + group * 3 % 16);
    end
    strict_depth = 1;
    stream_on = 1;
    wait_words(200);
    strict_depth = 0;
    abort_now = 1;
    ta_from.delete();
    ta_to.delete();
    wait_words(400);

    // Long replay with continuous ingest, after which the lagging drain meets posted writes
    recovery(4, 1, 1024, 0.0);
    wait_words(n_words + 700);

    // Replay next to a pause, with ingest stopped just after T_b
    wait_words(n_words + 150);
    field_word = n_words + 4 + 20;
    ta_from.push_back(n_words + 4);
    ta_to.push_back(n_words + 6);
    request_word = field_word;
    wait_words(field_word + T_B_WORDS);
    stream_on = 0;
    wait_recovery_end();
    ta_from.delete();
    ta_to.delete();
    next_cycle(50);
    stream_on = 1;
    wait_words(n_words + 100);
    finish_stream();
  endtask

  // Long dr_ready low gives one gap of the counted size, the sticky flag and the interrupt.
  task automatic test_overrun();
    logic [31:0] value;
    int end_words;
    bring_up();
    data_mode = DATA_HASH;
    drops_allowed = 1;
    stream_on = 1;
    wait_words(100);
    ready_hold_low = 1;
    next_cycle(5000);
    stream_on = 0;
    next_cycle(20);
    end_words = n_words;
    ready_hold_low = 0;
    wait_drain_empty();
    apb_read(A_DROP_COUNT, value);
    if (drain_gaps != 1)
      fail($sformatf("drained stream has %0d gaps, expected one", drain_gaps));
    if (value !== drain_dropped)
      fail($sformatf("DROP_COUNT %0d, drained stream skipped %0d words", value, drain_dropped));
    if (gap_first_after != end_words - GUARD_WORDS)
      fail($sformatf("stream resumes at word %0d after the gap, expected %0d", gap_first_after, end_words - GUARD_WORDS));
    $display("NOTE overrun: %0d words taken, %0d dropped, stream resumed at word %0d", end_words, value, gap_first_after);

    apb_expect(A_STATUS, 32'h1, "STATUS after an overrun");
    repeat (8) @(negedge pclk);
    if (apb_irq !== 1'b0)
      fail("apb_irq with IRQ_EN clear");
    apb_write(A_CTRL, ctrl_value(0, 0, 1));
    repeat (8) @(negedge pclk);
    if (apb_irq !== 1'b1)
      fail("apb_irq low with OVERRUN and IRQ_EN set");
    apb_write(A_STATUS, 32'h0);
    apb_expect(A_STATUS, 32'h1, "STATUS after writing 0");
    apb_write(A_STATUS, 32'h1);
    apb_expect(A_STATUS, 32'h0, "STATUS after writing 1");
    repeat (8) @(negedge pclk);
    if (apb_irq !== 1'b0)
      fail("apb_irq still high after OVERRUN was cleared");
    apb_write(A_DROP_COUNT, 32'h123);
    apb_expect(A_DROP_COUNT, 32'h0, "DROP_COUNT after a write");

    stream_on = 1;
    wait_words(n_words + 300);
    finish_stream();
    if (drain_gaps != 1)
      fail($sformatf("drained stream has %0d gaps after the overrun", drain_gaps));
  endtask

  // Long asperity, snapshots after a recovery, erased and flat fields, snapshot choice after a gap, dropped and aborted defects.
  task automatic test_erasure();
    int first_word;
    int window_word;
    bring_up();
    set_loop(200.0, 0.0, 0.25, 1.0);
    aim_offset(1.6, 4400);
    stream_on = 1;
    wait_words(300);

    expect_result(1, 0);
    recovery(4, 1024, 1024, 0.0);
    check_last_result("long asperity");

    // A defect just before the second snapshot after a recovery fails early,
    // although the snapshots from before that recovery are still written and
    // their windows are clean. The early fail is an end as well, and a defect
    // on the word of the second snapshot after it recovers from that snapshot.
    wait_clean_snapshot();
    expect_result(1, 0);
    recovery(4, 3, 12, 0.0);
    defect_at(clean_snapshot_from() / 4 - 1, -1, "defect one word before the second snapshot after a recovery");
    defect_at(clean_snapshot_from() / 4, clean_snapshot_from(), "defect on the second snapshot after an early fail");

    // The first word after an early fail is the one taken in T+6. A window
    // that starts with that word gives a clean snapshot, one that starts a
    // cycle earlier does not.
    for (int after = 0; after < 2; after++) begin
      wait_clean_snapshot();
      first_word = n_words + 8;
      while (((first_word + 5 + after) & 63) != 0)
        first_word++;
      request_word = first_word;
      wait_words(first_word + 1);
      if (!rec_early_fail)
        fail("bench schedule: the request without a defect was not taken as an early fail");
      wait_recovery_end();
      check_last_result("request without a defect");
      window_word = first_word + 5 + after;
      if (word_cycle[window_word] != end_from + after - 1)
        fail("bench schedule: the window's first word is not next to the end of the early fail");
      defect_at(window_word + 66, after ? 4 * (window_word + 64) : -1,
                after ? "window from the first word after an early fail" : "window from the last word before an early fail");
    end

    // Field that starts inside the asperity
    aim_offset(-1.2, 900);
    expect_result(1, 0);
    recovery(200, 10, 8, 0.0);

    // Field erased as a whole
    expect_result(0, 1);
    recovery(200, 50, 10, 0.0);
    check_last_result("erased field");

    // Flat field
    first_word = n_words + 200;
    zero_from = 4 * (first_word + 12) - 16;
    zero_to = zero_from + FIELD_LEN + 32;
    expect_result(0, 1);
    recovery(200, 6, 12, 0.0);
    check_last_result("flat field");

    // A snapshot 32 entries back, whose entry is written again during the
    // replay, so the restore must use the state read at the request. Erased
    // words up to a dropped defect leave the snapshots in between unclean.
    // The predictor reads the snapshot memory only at a request, so this
    // run and no other can tell apart where its start values are captured.
    wait_words(n_words + 300);
    first_word = n_words + 4;
    ta_from.push_back(first_word);
    ta_to.push_back(first_word + 2040);
    ta_from.push_back(first_word + 2060);
    ta_to.push_back(first_word + 2061);
    request_word = first_word + 3810;
    wait_words(first_word + 3811);
    if (cand_n_snap.size() == 0 || rec_g0 - cand_n_snap[cand_n_snap.size() - 1] < 8000)
      fail("bench schedule: the snapshot far back was not chosen");
    wait_recovery_end();
    ta_from.delete();
    ta_to.delete();
    if (n_samples - 16384 < cand_n_snap[cand_n_snap.size() - 1])
      fail("bench schedule: the chosen snapshot entry was not written again before the restore");
    check_last_result("snapshot written again during the replay");

    // A defect with no request is dropped after 8,192 samples
    wait_words(n_words + 200);
    first_word = n_words + 4;
    ta_from.push_back(first_word);
    ta_to.push_back(first_word + 1);
    wait_words(first_word + 2060);
    if (defect_open)
      fail("bench still holds the defect open");
    ta_from.delete();
    ta_to.delete();
    request_word = n_words + 4;
    wait_words(n_words + 20);
    check_last_result("request after a dropped defect");

    // The request's own word opens the defect, so there are no gap beats
    wait_words(n_words + 300);
    first_word = n_words + 4;
    ta_from.push_back(first_word);
    ta_to.push_back(first_word + 1);
    request_word = first_word;
    wait_recovery_start();
    if (rec_n_gap != 0 || rec_early_fail)
      fail("the request's own erasure did not open the defect in the bench");
    wait_recovery_end();
    ta_from.delete();
    ta_to.delete();

    // Abort of an open defect
    first_word = n_words + 100;
    ta_from.push_back(first_word);
    ta_to.push_back(first_word + 2);
    abort_word = first_word + 10;
    wait_words(first_word + 30);
    ta_from.delete();
    ta_to.delete();
    wait_words(n_words + 300);
    expect_result(1, 0);
    recovery(4, 8, 10, 0.0);
    finish_stream();
  endtask

  // A defect opened by first_word, with its request 12 words later. It must
  // be accepted with the snapshot at the given index, or fail early where
  // that is -1 although snapshots from before the last recovery are written.
  task automatic defect_at(int first_word, int snapshot, string what);
    if (first_word < n_words + 1)
      fail($sformatf("bench schedule: %s comes too late", what));
    ta_from.push_back(first_word);
    ta_to.push_back(first_word + 1);
    request_word = first_word + 12;
    expect_result(snapshot >= 0, 0);
    wait_words(first_word + 13);
    if (snapshot >= 0 && (cand_n_snap.size() != 1 || cand_n_snap[0] != snapshot))
      fail($sformatf("bench schedule: %s does not take the snapshot at %0d", what, snapshot));
    if (snapshot < 0 && (!rec_early_fail || stale_snapshots(rec_g0) == 0))
      fail($sformatf("bench schedule: %s finds a clean snapshot or none from before the recovery", what));
    wait_recovery_end();
    ta_from.delete();
    ta_to.delete();
    if (last_failed != (snapshot < 0))
      fail($sformatf("%s: recovery %s", what, last_failed ? "failed" : "accepted"));
    check_last_result(what);
    $display("NOTE %s: g0 %0d, request in cycle %0d, %s in cycle %0d", what, rec_g0, rec_cycle,
             last_failed ? "failed" : $sformatf("accepted from the snapshot at %0d", snapshot), last_out_cycle);
  endtask

  // One recovery on a stream that is the same in every pass.
  task automatic boundary_pass(int margin, int min_unerased, real offset = 0.8, int span = 800, int penalty = 6);
    finish_stream();
    core_reset(5);
    next_cycle(5);
    next_cycle(60);
    apb_write(A_MARGIN, margin);
    apb_write(A_MIN_UNERASED, min_unerased);
    apb_write(A_PENALTY, penalty);
    set_loop(150.0, 0.0, 0.2, 1.0);
    aim_offset(offset, span);
    noise_span = 25;
    stream_on = 1;
    wait_words(300);
    recovery(4, 12, 10, 0.0);
  endtask

  // Acceptance exactly at MARGIN and MIN_UNERASED, from repeated identical recoveries.
  task automatic test_boundary();
    int margin;
    int unerased;
    bring_up();
    boundary_pass(0, 0);
    margin = last_margin;
    unerased = last_unerased;
    $display("NOTE boundary: margin %0d, unerased %0d, accepted %b", margin, unerased, last_accepted);
    if (!last_accepted)
      fail("boundary recovery not accepted with MARGIN and MIN_UNERASED at 0");
    boundary_pass(margin, unerased);
    if (!last_accepted || last_margin != margin || last_unerased != unerased)
      fail("boundary recovery not repeated, or not accepted at the exact margin and count");
    boundary_pass(margin + 1, unerased);
    if (last_accepted)
      fail("boundary recovery accepted with MARGIN one above the margin");
    boundary_pass(margin, unerased + 1);
    if (last_accepted)
      fail("boundary recovery accepted with MIN_UNERASED one above the count");

    // The same at a slip of -2. The penalty keeps every state on its own path,
    // so that each final metric is the sum of that state's own branch metrics.
    boundary_pass(0, 0, -1.9, 288, 4000);
    margin = last_margin;
    $display("NOTE boundary at slip -2: decision %0d, margin %0d, accepted %b", last_slip, margin, last_accepted);
    if (!last_accepted || last_slip != -2)
      fail("boundary recovery at slip -2 not accepted as -2 with MARGIN at 0");
    boundary_pass(margin, 0, -1.9, 288, 4000);
    if (!last_accepted || last_margin != margin)
      fail("boundary recovery at slip -2 not accepted at the exact margin");
    boundary_pass(margin + 1, 0, -1.9, 288, 4000);
    if (last_accepted)
      fail("boundary recovery at slip -2 accepted with MARGIN one above the margin");
    finish_stream();
  endtask

  task automatic run_test();
    case (test)
      "workload": test_workload();
      "drain_latency": test_drain_latency();
      "lane_latency": test_lane_latency();
      "replay_timing": test_replay_timing();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "frequency": test_frequency();
      "stream_end": test_stream_end();
      "overrun": test_overrun();
      "erasure": test_erasure();
      "boundary": test_boundary();
      default: fail({"unknown test ", test});
    endcase
  endtask

  // ------------------------------------------------------------------
  // START
  initial begin
    errors = 0;
    notes = 0;
    cycle = 0;
    random_state = 32'h1234567;
    data_salt = 32'h5a5a1234;
    data_mode = DATA_SIGNAL;
    zero_from = 0;
    zero_to = 0;
    noise_span = 3;
    build_pulse();
    set_loop(0.0, 0.0, 0.2, 1.0);
    loop_reports = 1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    eq_valid = 1'b0;
    eq_sample = '0;
    eq_ta = 1'b0;
    dr_ready = 1'b0;
    ls_in_valid = 1'b0;
    ls_in_state = '0;
    fmt_relock_req = 1'b0;
    fmt_pattern_valid = 1'b0;
    fmt_pattern = '0;
    fmt_abort = 1'b0;
    apb_idle();
    apb_timeout = 200;
    stream_on = 0;
    stream_pct = 100;
    ready_pct = 100;
    ready_hold_low = 0;
    request_word = -1;
    abort_word = -1;
    request_without_word = 0;
    abort_now = 0;
    pattern_delay = 0;
    pattern_pct = 100;
    pattern_hold = 0;
    pattern_last_word = -1;
    reset_noise = 0;
    drops_allowed = 0;
    strict_depth = 0;
    latency_by_phase = 0;
    monitor_switching = 0;
    last_abort_cycle = -100;
    core_on_seen = 0;
    replay_cycles_max = -1;
    decision_cycles_max = -1;
    decision_cycles_min = -1;
    ready_quiet_until = -1;
    last_out_cycle = -100;
    core_on = 0;
    core_on_previous = 0;
    high_cycles = 0;
    recoveries_ended = 0;
    rec_truth = 0;
    rec_expect_accept = 0;
    rec_expect_fail = 0;
    drain_handshakes = 0;
    drain_gaps = 0;
    drain_dropped = 0;
    gap_first_after = -1;
    last_accepted = 0;
    last_failed = 0;
    last_slip = 0;
    last_fraction = 0;
    last_late = 0;
    last_state = '0;
    last_dn = 1;
    ls_out_known = 0;
    ls_out_last = '0;
    apb_reset_cycles = 0;
    apb_wait_states = -1;
    latency_clear();
    tracking_reset();

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    expected_latency = READ_LATENCY;
    void'($value$plusargs("expect_latency=%d", expected_latency));

    run_test();
    finish_run();
  end

  // WATCHDOG
  initial begin
    repeat (150000) @(posedge clk);
    fail($sformatf("watchdog: test %s still running", test));
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test);
      $error("%0d bench errors", errors);
    end
    $finish;
  endtask

endmodule
