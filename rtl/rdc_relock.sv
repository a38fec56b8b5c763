// Relock unit: slip decision, phase fit and loop-state restore after a replay.
module rdc_relock
  import rdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rec_start,
  input  logic                   rec_defect_ok,
  input  sample_index_t          rec_g0,
  input  sample_index_t          rec_field_start,
  input  logic                   field_tick,
  input  logic                   fmt_abort,
  input  logic                   fmt_pattern_valid,
  input  logic [7:0]             fmt_pattern,
  output logic                   fmt_pattern_ready,
  input  logic [23:0]            target,
  input  logic [11:0]            penalty,
  input  logic [15:0]            margin,
  input  logic [7:0]             min_unerased,
  input  sample_index_t          sample_count,
  input  logic                   pred_valid,
  input  logic                   pred_found,
  input  sample_index_t          n_snap,
  input  logic [23:0]            phi_snap,
  input  logic [19:0]            freq,
  input  logic [15:0]            gain,
  output logic                   replay_go,
  output logic [10:0]            n_gap,
  input  logic                   beat_valid,
  input  logic                   beat_field,
  input  logic [8*REPLAY_WIDTH-1:0] beat_y,
  input  logic [REPLAY_WIDTH-1:0] beat_erased,
  output logic                   rec_end,
  output logic                   fmt_done,
  output logic                   fmt_fail,
  output logic [2:0]             fmt_slip,
  output logic                   ls_out_valid,
  output logic [59:0]            ls_out_state,
  output logic                   result_valid,
  output logic [2:0]             result_slip,
  output logic                   result_fail,
  output logic                   result_late,
  output logic [15:0]            result_fraction
);

  localparam int SPAN = REPLAY_WIDTH + 10;
  localparam int BRANCH_WIDTH = $clog2(REPLAY_WIDTH * 512 + 1);
  localparam int BEAT_BITS = $clog2(FIELD_BEATS);
  // A recovery fails once ingest takes word s0/4 + LATE_WORDS before the
  // replay starts. The replay reads no lower than s0/4 - 33, and the last
  // 31 words of the ring cover its read pipeline with 22 cycles to spare.
  localparam int LATE_WORDS = 4032;

  // Cycles after the last field beat at which each step runs; the outputs
  // pulse one cycle after STEP_FINISH.
  localparam logic [4:0] STEP_DECIDED = 5'd5;
  localparam logic [4:0] STEP_CAPTURE = 5'd19;
  localparam logic [4:0] STEP_CORRECT = 5'd20;
  localparam logic [4:0] STEP_FINAL = 5'd23;
  localparam logic [4:0] STEP_FINISH = 5'd26;

  // STATE
  logic       busy;
  logic       checking;
  logic [1:0] check_count;
  logic       running;
  logic       go_done;
  logic       tick_seen;
  logic [BEAT_BITS:0] field_count;
  logic [4:0] post_step;
  logic       pattern_full;
  logic       stop;
  logic       check_done;
  logic       early_fail;
  logic       late_fail;
  logic       finish;
  logic       take_beat;
  logic       last_beat;
  logic       accepted;
  logic       busy_next;

  // REQUEST CAPTURE
  sample_index_t field_start;
  sample_index_t gap_start;
  logic          defect_ok;
  logic [23:0]   target_held;
  logic [11:0]   penalty_held;
  logic [15:0]   margin_held;
  logic [7:0]    min_unerased_held;
  logic          start;

  assign start = rec_start & ~busy;

  always_ff @(posedge clk) begin
    if (start) begin
      field_start <= rec_field_start;
      gap_start <= rec_g0 & ~sample_index_t'(3);
      defect_ok <= rec_defect_ok;
      target_held <= target;
      penalty_held <= penalty;
      margin_held <= margin;
      min_unerased_held <= min_unerased;
    end
  end

  sample_index_t gap_span;
  sample_index_t gap_rounded;

  assign gap_span = field_start - gap_start;
  assign gap_rounded = gap_span + sample_index_t'(REPLAY_WIDTH - 1);

  always_ff @(posedge clk) begin
    n_gap <= 11'(gap_rounded / sample_index_t'(REPLAY_WIDTH));
  end

  // LATE PATTERN
  // The limit is one word past LATE_WORDS because sample_count already
  // counts the word taken in the cycle before. Ingest takes at most one word
  // a cycle, so an equal compare cannot be passed over. It is registered to
  // keep the wide compare off replay_go.
  word_index_t late_limit;
  logic        late_reached;

  always_ff @(posedge clk) begin
    if (start)
      late_limit <= rec_g0[23:2] + word_index_t'(LATE_WORDS + 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      late_reached <= 1'b0;
    else
      late_reached <= ~start & (sample_count[23:2] == late_limit);
  end

  // CONTROL

  assign stop = fmt_abort & (busy | start);
  assign check_done = checking & (check_count == 2'd2) & pred_valid;
  assign early_fail = ~defect_ok | ~pred_found;
  assign late_fail = busy & ~go_done & late_reached;
  assign finish = running & (post_step == STEP_FINISH);
  assign take_beat = running & go_done & beat_valid & beat_field & ~field_count[BEAT_BITS];
  assign last_beat = take_beat & (field_count == (BEAT_BITS+1)'(FIELD_BEATS - 1));
  assign replay_go = running & ~go_done & pattern_full & (field_tick | tick_seen) & ~late_reached;
  assign busy_next = ~stop & (start | (busy & ~(check_done & early_fail) & ~late_fail & ~finish));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      checking <= 1'b0;
      check_count <= '0;
      running <= 1'b0;
      go_done <= 1'b0;
      tick_seen <= 1'b0;
      field_count <= '0;
      post_step <= '0;
    end else begin
      busy <= busy_next;

      if (start || !busy_next) begin
        checking <= start & ~stop;
        check_count <= '0;
        running <= 1'b0;
        go_done <= 1'b0;
        tick_seen <= 1'b0;
        field_count <= '0;
        post_step <= '0;
      end else begin
        if (checking && check_count != 2'd2)
          check_count <= check_count + 2'd1;
        if (check_done) begin
          checking <= 1'b0;
          running <= 1'b1;
        end
        if (field_tick)
          tick_seen <= 1'b1;
        if (replay_go)
          go_done <= 1'b1;
        if (take_beat)
          field_count <= field_count + 1'b1;
        if (last_beat)
          post_step <= 5'd1;
        else if (post_step != '0)
          post_step <= post_step + 5'd1;
      end
    end
  end

  // PATTERN
  logic [SPAN-1:0]      symbol_bit;
  logic [SPAN-1:0]      symbol_valid;
  logic [BEAT_BITS-1:0] beat_next;

  assign beat_next = field_count[BEAT_BITS-1:0] + BEAT_BITS'(take_beat);

  rdc_relock_pattern #(.SPAN(SPAN)) u_pattern (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (start | ~busy),
    .open_next     (busy_next),
    .pattern_valid (fmt_pattern_valid),
    .pattern       (fmt_pattern),
    .pattern_ready (fmt_pattern_ready),
    .full          (pattern_full),
    .beat_next     (beat_next),
    .symbol_bit    (symbol_bit),
    .symbol_valid  (symbol_valid)
  );

  // METRICS AND CORRELATIONS
  logic                         sample_valid;
  logic [8*REPLAY_WIDTH-1:0]    sample_y;
  logic [REPLAY_WIDTH-1:0]      sample_erased;
  logic [SPAN-1:0]              sample_bit;
  logic [SPAN-1:0]              sample_symbol_valid;
  logic                         branch_valid;
  logic [6:0][BRANCH_WIDTH-1:0] branch;
  logic [6:0][19:0]             metric;
  logic [10:0][15:0]            correlation;
  logic [7:0]                   unerased;

  rdc_relock_branch #(.SPAN(SPAN), .BRANCH_WIDTH(BRANCH_WIDTH)) u_branch (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (start),
    .take                (take_beat),
    .beat_y              (beat_y),
    .beat_erased         (beat_erased),
    .symbol_bit          (symbol_bit),
    .symbol_valid        (symbol_valid),
    .target              (target_held),
    .sample_valid        (sample_valid),
    .sample_y            (sample_y),
    .sample_erased       (sample_erased),
    .sample_bit          (sample_bit),
    .sample_symbol_valid (sample_symbol_valid),
    .branch_valid        (branch_valid),
    .branch              (branch)
  );

  rdc_relock_acs #(.BRANCH_WIDTH(BRANCH_WIDTH)) u_acs (
    .clk              (clk),
    .clear            (start),
    .update           (branch_valid),
    .penalty          (penalty_held),
    .branch           (branch),
    .metric           (metric)
  );

  rdc_relock_correlator #(.SPAN(SPAN)) u_correlator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (start),
    .sample_valid        (sample_valid),
    .sample_y            (sample_y),
    .sample_erased       (sample_erased),
    .sample_bit          (sample_bit),
    .sample_symbol_valid (sample_symbol_valid),
    .correlation         (correlation),
    .unerased            (unerased)
  );

  // DECISION AND FIT
  logic              [2:0]  slip_index;
  logic                     margin_ok;
  logic                     peak;
  logic signed       [15:0] fraction;
  logic              [2:0]  slip;
  logic signed       [18:0] sstar;

  rdc_relock_decide u_decide (
    .clk        (clk),
    .metric     (metric),
    .margin     (margin_held),
    .slip_index (slip_index),
    .margin_ok  (margin_ok)
  );

  rdc_relock_fit u_fit (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (post_step == STEP_DECIDED),
    .slip_index  (slip_index),
    .correlation (correlation),
    .target      (target_held),
    .peak        (peak),
    .fraction    (fraction)
  );

  assign slip = slip_index - 3'd3;
  assign sstar = {slip, 16'b0} + 19'(fraction);

  logic        result_accepted;
  logic [15:0] fraction_held;

  assign accepted = (unerased >= min_unerased_held) & margin_ok & peak;

  always_ff @(posedge clk) begin
    if (post_step == STEP_CORRECT) begin
      result_accepted <= accepted;
      fraction_held <= fraction;
    end
  end

  // RESTORE
  logic [59:0] restored;

  rdc_relock_restore u_restore (
    .clk              (clk),
    .rst_n            (rst_n),
    .prepare          (check_done & ~early_fail),
    .field_start      (field_start),
    .n_snap           (n_snap),
    .phi_snap         (phi_snap),
    .freq             (freq),
    .gain             (gain),
    .sample_count     (sample_count),
    .capture          (post_step == STEP_CAPTURE),
    .start_correction (post_step == STEP_CORRECT),
    .sstar            (sstar),
    .start_final      (post_step == STEP_FINAL),
    .accepted         (result_accepted),
    .restored         (restored)
  );

  // OUTPUTS
  // Every pulse is cleared on the edge that ends rec_end, the last edge
  // the gated clock gives before the next recovery.
  logic ending;
  logic pass;

  assign ending = (check_done & early_fail) | late_fail;
  assign pass = finish & result_accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_end <= 1'b0;
      fmt_done <= 1'b0;
      fmt_fail <= 1'b0;
      fmt_slip <= '0;
      ls_out_valid <= 1'b0;
      ls_out_state <= '0;
      result_valid <= 1'b0;
      result_slip <= '0;
      result_fail <= 1'b0;
      result_late <= 1'b0;
      result_fraction <= '0;
    end else begin
      rec_end <= stop | ending | finish;
      fmt_done <= ~stop & pass;
      fmt_fail <= ~stop & ((finish & ~result_accepted) | ending);
      fmt_slip <= (~stop & pass) ? slip : 3'd0;
      ls_out_valid <= ~stop & finish;
      result_valid <= ~stop & (finish | ending);
      if (!stop && finish)
        ls_out_state <= restored;
      if (!stop && (finish || ending)) begin
        result_slip <= pass ? slip : 3'd0;
        result_fail <= ~pass;
        result_late <= late_fail;
        result_fraction <= pass ? fraction_held : 16'd0;
      end
    end
  end

  // ASSERTIONS
  word_index_t late_distance;

  assign late_distance = sample_count[23:2] - gap_start[23:2];

  replay_before_limit: assert property (@(posedge clk) disable iff (!rst_n)
    !replay_go || late_distance <= word_index_t'(LATE_WORDS + 1));

endmodule
