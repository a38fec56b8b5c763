// Hand-worked checks of the reference model.
module model_selftest;

  import rdc_pkg::*;
  import rdc_ref_pkg::*;

  int passed;
  int failed;

  localparam int W = REPLAY_WIDTH;
  localparam int N_SNAP = 1024;
  localparam int G0 = 1124;
  localparam int FIELD_START = 5056;
  localparam int N_OUT = 5376;

  // Hand-worked sizes of these cases
  localparam int S0 = G0 / 4 * 4;
  localparam int N_GAP = (FIELD_START - S0 + W - 1) / W;   // ceil((field_start - s0) / W)
  localparam int N_C = FIELD_START + FIELD_LEN / 2;
  localparam int SPAN = N_C - N_SNAP;                      // dn, 4088 at W = 7
  localparam longint RECIP = (64'sd1 <<< 30) / SPAN;       // floor, as dn is positive
  localparam int TAIL = N_OUT - N_C;                       // n_out - n_c

  function automatic void check(string name, longint got, longint want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0d, want %0d", name, got, want);
    end
  endfunction

  function automatic loop_state_t make_state(int gain, int freq, int phase);
    loop_state_t state;
    state.gain = 16'(gain);
    state.freq = 20'(freq);
    state.phase = 24'(phase);
    return state;
  endfunction

  function automatic relock_cfg_t default_cfg();
    relock_cfg_t cfg;
    cfg.t0 = 16;
    cfg.t1 = 32;
    cfg.t2 = 16;
    cfg.penalty = 64;
    cfg.margin = 16;
    cfg.min_unerased = 64;
    return cfg;
  endfunction

  // PRBS7 field with chosen end bits
  function automatic void make_pattern(ref bit pattern[], input int first_bits, input int last_bits);
    bit [6:0] state;
    pattern = new[FIELD_LEN];
    state = 7'h5A;
    for (int k = 0; k < FIELD_LEN; k++) begin
      pattern[k] = state[6];
      state = {state[5:0], state[6] ^ state[5]};
    end
    for (int k = 0; k < 3; k++) begin
      pattern[k] = first_bits[k];
      pattern[FIELD_LEN - 3 + k] = last_bits[k];
    end
  endfunction

  function automatic int symbol(bit pattern[], int k);
    if (k < 0 || k >= FIELD_LEN)
      return 0;
    return pattern[k] ? 1 : -1;
  endfunction

  // Samples 0 to FIELD_START+255 with the gap from G0 erased and the field
  // carrying the target response shifted by slip.
  function automatic void fill_stream(rdc_ref model, bit pattern[], int slip, relock_cfg_t cfg, int constant, bit erase_field);
    logic [31:0] word;
    bit [3:0] flags;
    int n;
    int m;
    int value;
    model.reset();
    for (int index = 0; index < FIELD_START + 256; index += 4) begin
      for (int i = 0; i < 4; i++) begin
        n = index + i;
        m = n - FIELD_START;
        if (constant != 0)
          value = constant;
        else
          value = cfg.t0 * symbol(pattern, m + slip) + cfg.t1 * symbol(pattern, m + slip - 1) + cfg.t2 * symbol(pattern, m + slip - 2);
        word[8 * i +: 8] = 8'(value);
        flags[i] = (n >= G0 && n < FIELD_START - 8) || (erase_field && m >= 0 && m < FIELD_LEN);
      end
      model.put_word(index, word, flags);
    end
  endfunction

  rdc_ref model;

  initial begin
    bit pattern[];
    relock_cfg_t cfg;
    recovery_t r;
    logic signed [7:0] y;
    bit y_erased;
    int n_snap;
    int entry;
    bit [3:0] flags;
    int second;
    longint correction;
    longint freq_out;
    longint phase_out;

    passed = 0;
    failed = 0;
    model = new();

    // COEFFICIENT TABLE
    check("c[0][0]", coefficient(0, 0), 0);
    check("c[0][1]", coefficient(0, 1), 128);
    check("c[0][2]", coefficient(0, 2), 0);
    check("c[0][3]", coefficient(0, 3), 0);
    check("c[16][0]", coefficient(16, 0), -7);
    check("c[16][1]", coefficient(16, 1), 105);
    check("c[16][2]", coefficient(16, 2), 35);
    check("c[16][3]", coefficient(16, 3), -5);
    check("c[32][0]", coefficient(32, 0), -8);
    check("c[32][1]", coefficient(32, 1), 72);
    check("c[32][2]", coefficient(32, 2), 72);
    check("c[32][3]", coefficient(32, 3), -8);
    check("c[63][0]", coefficient(63, 0), 0);
    check("c[63][1]", coefficient(63, 1), 2);
    check("c[63][2]", coefficient(63, 2), 127);
    check("c[63][3]", coefficient(63, 3), -1);

    // PREDICTOR AND SNAPSHOT SEARCH
    check("phi floor", predict_phase(make_state(4096, -3, -256), 1000, 1100), 24'hFFFEFE);
    check("phi wrap", predict_phase(make_state(4096, 256, 0), 24'hFFFF00, 100), 356);
    entry = snapshot_entry(G0, 64'h1F, 64'h0C, n_snap);
    check("entry", entry, 3);
    check("entry n_snap", n_snap, 768);
    entry = snapshot_entry(100, '1, 64'h8000_0000_0000_0000, n_snap);
    check("entry back", entry, 63);
    check("entry back n_snap", n_snap, 24'hFFFF00);
    entry = snapshot_entry(G0, '1, 64'h0, n_snap);
    check("entry none", entry, -1);

    // REQUEST CHECKS
    check("gap at limit", gap_exceeds_limit(1127, 1124 + 8192), 0);
    check("gap over limit", gap_exceeds_limit(G0, G0 + 8196), 1);
    check("first word ahead", first_replay_word(G0, make_state(4096, 0, 24'h020000), N_SNAP), 281);
    check("first word behind", first_replay_word(G0, make_state(4096, 0, 24'hFE0000), N_SNAP), 280);
    check("first word wrap", first_replay_word(0, make_state(4096, 0, 24'hFF0000), 0), 22'h3FFFFF);

    // LATE PATTERN
    // With P0 = -128 the replay starts at word s0/4 - 33, which the ring
    // replaces 4,096 words later, 31 words after the late word.
    check("late word", late_word(G0), 281 + 4032);
    check("late word wrap", late_word(24'hFFFFFE), 4031);
    check("late last byte with the word", late_fail(5000, 5000), 0);
    check("late last byte after the word", late_fail(5000, 5001), 1);
    check("late last byte before the word", late_fail(5000, 4999), 0);
    check("late margin", (first_replay_word(G0, make_state(4096, 0, 24'h800000), S0) + 4096 - late_word(G0)) & 22'h3FFFFF, 31);

    // AMPLITUDE DETECTOR
    model.reset();
    model.amplitude_flags(32'h1E1E_1E1E, 1'b0, 1'b1, 100, flags);
    check("amp rise", flags, 4'b0111);
    model.amplitude_flags(32'h8080_8080, 1'b0, 1'b1, 100, flags);
    check("amp full", flags, 4'b0000);
    model.amplitude_flags(32'h0000_0000, 1'b1, 1'b0, 100, flags);
    check("amp ta", flags, 4'b1111);
    model.reset();
    model.amplitude_flags(32'h1E1E_1E1E, 1'b0, 1'b1, 90, flags);
    check("amp at threshold", flags, 4'b0011);

    // INTERPOLATION
    model.reset();
    model.put_word(0, 32'h281E_140A, 4'b0000);
    model.put_word(4, 32'hD8E2_ECF6, 4'b0000);
    model.put_word(8, 32'h6464_6464, 4'b0100);
    model.interpolate(1, 24'h008000, 16'd6144, y, y_erased);
    check("half step", y, 37);
    model.interpolate(5, 24'h008000, 16'd6144, y, y_erased);
    check("half step negative", y, -38);
    model.interpolate(9, 24'h008000, 16'd8192, y, y_erased);
    check("saturation", y, 127);
    check("tap erased", y_erased, 1);
    model.interpolate(2, 24'hFF8000, 16'd6144, y, y_erased);
    check("negative phase", y, 37);
    check("tap clean", y_erased, 0);
    model.interpolate(0, 24'h028000, 16'd4096, y, y_erased);
    check("whole step", y, 38);
    check("missing reads", model.missing_reads, 0);

    // TIE ORDER
    check("tie -1 over -2", decide('{5, 3, 3, 9, 9, 9, 9}, second), -1);
    check("tie second", second, 3);
    check("tie -1 over +1", decide('{9, 9, 4, 9, 4, 9, 9}, second), -1);
    check("tie +2 over +3", decide('{9, 9, 9, 9, 9, 2, 2}, second), 2);
    check("tie -2 over +2", decide('{9, 3, 9, 9, 9, 3, 9}, second), -2);
    check("tie 0 first", decide('{1, 1, 1, 1, 1, 1, 1}, second), 0);
    check("unique second", decide('{9, 8, 7, 1, 5, 6, 9}, second), 0);
    check("unique second value", second, 5);

    // SUB-SAMPLE FIT
    check("fit plus", fit_fraction(100, 300, 200), 10922);
    check("fit minus", fit_fraction(200, 300, 100), -10922);
    check("fit equal", fit_fraction(150, 300, 150), 0);

    // FLAT METRICS
    cfg = default_cfg();
    cfg.t0 = 0;
    cfg.t1 = 0;
    cfg.t2 = 0;
    make_pattern(pattern, 3'b111, 3'b111);
    fill_stream(model, pattern, 0, cfg, 50, 1'b0);
    model.recover(G0, FIELD_START, N_SNAP, make_state(4096, 100, 512), pattern, cfg, N_OUT, r);
    // Every field sample adds abs(50 - 0) to every state, and equal metrics
    // never take a penalty step, so each ends at 50 FIELD_LEN.
    check("flat n_gap", r.n_gap, N_GAP);
    check("flat beats", r.beat_y.size(), (N_GAP + FIELD_BEATS) * W);
    check("flat field y", r.beat_y[N_GAP * W], 50);
    check("flat gap erased", r.beat_erased[0], 1);
    for (int s = 0; s < 7; s++)
      check("flat metric", r.metric[s], 50 * FIELD_LEN);
    check("flat decision", r.decision, 0);
    check("flat second", r.second, 50 * FIELD_LEN);
    check("flat accepted", r.accepted, 0);
    check("flat state", r.state_out, {16'd4096, 20'd100, 24'h0008A4});
    check("flat slip", r.slip, 0);

    // ERASED FIELD
    cfg = default_cfg();
    fill_stream(model, pattern, 0, cfg, 0, 1'b1);
    model.recover(G0, FIELD_START, N_SNAP, make_state(4096, 0, 0), pattern, cfg, N_OUT, r);
    check("erased unerased", r.unerased, 0);
    check("erased metric", r.metric[0] | r.metric[3] | r.metric[6], 0);
    check("erased corr", r.corr[6], 0);
    check("erased accepted", r.accepted, 0);
    check("erased fraction", r.fraction, 0);
    check("erased state", r.state_out, {16'd4096, 20'd0, 24'd0});

    // CLEAN FIELD, SLIP 0
    // With z(n) = t0 a(n) + t1 a(n-1) + t2 a(n-2) and a clean field carrying
    // z(m+d), Rp - Rm reduces to z(FIELD_LEN-1+d) z(FIELD_LEN+d) - z(d-1) z(d).
    // The end bits of each pattern below make that 0, so the fraction is
    // exactly 0. Here the last three bits 1, 0, 1 give z(FIELD_LEN-1) = 0.
    make_pattern(pattern, 3'b111, 3'b101);
    fill_stream(model, pattern, 0, cfg, 0, 1'b0);
    model.recover(G0, FIELD_START, N_SNAP, make_state(4096, 0, 0), pattern, cfg, N_OUT, r);
    check("slip 0 unerased", r.unerased, FIELD_LEN);
    check("slip 0 best", r.metric[3], 0);
    check("slip 0 decision", r.decision, 0);
    check("slip 0 accepted", r.accepted, 1);
    check("slip 0 symmetric", r.r_plus, r.r_minus);
    check("slip 0 fraction", r.fraction, 0);
    check("slip 0 state", r.state_out, {16'd4096, 20'd0, 24'd0});
    check("slip 0 slip", r.slip, 0);

    // CLEAN FIELD, SLIP +2
    // Bits 0 to 2 = 1, 0, 1 give z(2) = 0, and z(FIELD_LEN+2) is always 0.
    // With f = 0 and sstar = 2^17, f' = -((2^17 recip) >>> 22) and
    // phase = -2^17 + ((f' (n_out - n_c)) >>> 8).
    make_pattern(pattern, 3'b101, 3'b111);
    fill_stream(model, pattern, 2, cfg, 0, 1'b0);
    model.recover(G0, FIELD_START, N_SNAP, make_state(4096, 0, 0), pattern, cfg, N_OUT, r);
    check("slip +2 best", r.metric[5], 0);
    check("slip +2 decision", r.decision, 2);
    check("slip +2 accepted", r.accepted, 1);
    check("slip +2 fraction", r.fraction, 0);
    correction = (64'sd131072 * RECIP) >>> 22;
    freq_out = -correction;
    phase_out = -64'sd131072 + ((freq_out * TAIL) >>> 8);
    check("slip +2 state", r.state_out, {16'd4096, 20'(freq_out), 24'(phase_out)});
    check("slip +2 slip", r.slip, 3'b010);

    // CLEAN FIELD, SLIP -3
    // Bits FIELD_LEN-5 to FIELD_LEN-3 = 1, 0, 1 give z(FIELD_LEN-3) = 0, and
    // z(-4) is always 0. With f = 0 and sstar = -3 2^16,
    // f' = -((-3 2^16 recip) >>> 22) and phase = 3 2^16 + ((f' (n_out - n_c)) >>> 8).
    make_pattern(pattern, 3'b111, 3'b111);
    pattern[FIELD_LEN - 5] = 1'b1;
    pattern[FIELD_LEN - 4] = 1'b0;
    fill_stream(model, pattern, -3, cfg, 0, 1'b0);
    model.recover(G0, FIELD_START, N_SNAP, make_state(4096, 0, 0), pattern, cfg, N_OUT, r);
    check("slip -3 best", r.metric[0], 0);
    check("slip -3 decision", r.decision, -3);
    check("slip -3 accepted", r.accepted, 1);
    check("slip -3 fraction", r.fraction, 0);
    correction = (-64'sd196608 * RECIP) >>> 22;
    freq_out = -correction;
    phase_out = 64'sd196608 + ((freq_out * TAIL) >>> 8);
    check("slip -3 state", r.state_out, {16'd4096, 20'(freq_out), 24'(phase_out)});
    check("slip -3 slip", r.slip, 3'b101);

    // FREQUENCY OFFSET
    // The snapshot claims 16 units and the field arrives one sample early, so
    // f' = 16 - ((2^16 recip) >>> 22), which is -4080 at W = 8, and
    // phase = ((16 dn) >>> 8) - 2^16 + ((f' (n_out - n_c)) >>> 8).
    // Bits 0, 1, FIELD_LEN-2 and FIELD_LEN-1 = 1 give
    // z(0) z(1) = z(FIELD_LEN) z(FIELD_LEN+1), so the fraction is 0.
    make_pattern(pattern, 3'b011, 3'b110);
    fill_stream(model, pattern, 1, cfg, 0, 1'b0);
    model.recover(G0, FIELD_START, N_SNAP, make_state(4096, 16, 0), pattern, cfg, N_OUT, r);
    check("offset decision", r.decision, 1);
    check("offset accepted", r.accepted, 1);
    check("offset fraction", r.fraction, 0);
    freq_out = 16 - ((64'sd65536 * RECIP) >>> 22);
    phase_out = ((64'sd16 * SPAN) >>> 8) - 64'sd65536 + ((freq_out * TAIL) >>> 8);
    check("offset frequency", $signed(r.state_out[43:24]), freq_out);
    check("offset phase", r.state_out[23:0], phase_out & 64'hFF_FFFF);
    check("offset gain", r.state_out[59:44], 4096);
    check("offset missing reads", model.missing_reads, 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
