module miter
  import rdc_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      rec_start,
  input logic                      rec_defect_ok,
  input sample_index_t             rec_g0,
  input sample_index_t             rec_field_start,
  input logic                      field_tick,
  input logic                      fmt_abort,
  input logic                      fmt_pattern_valid,
  input logic [7:0]                fmt_pattern,
  input logic [23:0]               target,
  input logic [11:0]               penalty,
  input logic [15:0]               margin,
  input logic [7:0]                min_unerased,
  input sample_index_t             sample_count,
  input logic                      pred_valid,
  input logic                      pred_found,
  input sample_index_t             n_snap,
  input logic [23:0]               phi_snap,
  input logic [19:0]               freq,
  input logic [15:0]               gain,
  input logic                      beat_valid,
  input logic                      beat_field,
  input logic [8*REPLAY_WIDTH-1:0] beat_y,
  input logic [REPLAY_WIDTH-1:0]   beat_erased
);

  logic        original_fmt_pattern_ready, mutant_fmt_pattern_ready;
  logic        original_replay_go, mutant_replay_go;
  logic [10:0] original_n_gap, mutant_n_gap;
  logic        original_rec_end, mutant_rec_end;
  logic        original_fmt_done, mutant_fmt_done;
  logic        original_fmt_fail, mutant_fmt_fail;
  logic [2:0]  original_fmt_slip, mutant_fmt_slip;
  logic        original_ls_out_valid, mutant_ls_out_valid;
  logic [59:0] original_ls_out_state, mutant_ls_out_state;
  logic        original_result_valid, mutant_result_valid;
  logic [2:0]  original_result_slip, mutant_result_slip;
  logic        original_result_fail, mutant_result_fail;
  logic        original_result_late, mutant_result_late;
  logic [15:0] original_result_fraction, mutant_result_fraction;

  rdc_relock original (
    .clk, .rst_n,
    .rec_start, .rec_defect_ok, .rec_g0, .rec_field_start, .field_tick, .fmt_abort,
    .fmt_pattern_valid, .fmt_pattern, .target, .penalty, .margin, .min_unerased,
    .sample_count, .pred_valid, .pred_found, .n_snap, .phi_snap, .freq,
    .gain, .beat_valid, .beat_field, .beat_y, .beat_erased,
    .fmt_pattern_ready (original_fmt_pattern_ready),
    .replay_go (original_replay_go),
    .n_gap (original_n_gap),
    .rec_end (original_rec_end),
    .fmt_done (original_fmt_done),
    .fmt_fail (original_fmt_fail),
    .fmt_slip (original_fmt_slip),
    .ls_out_valid (original_ls_out_valid),
    .ls_out_state (original_ls_out_state),
    .result_valid (original_result_valid),
    .result_slip (original_result_slip),
    .result_fail (original_result_fail),
    .result_late (original_result_late),
    .result_fraction (original_result_fraction)
  );

  rdc_relock_mutant mutant (
    .clk, .rst_n,
    .rec_start, .rec_defect_ok, .rec_g0, .rec_field_start, .field_tick, .fmt_abort,
    .fmt_pattern_valid, .fmt_pattern, .target, .penalty, .margin, .min_unerased,
    .sample_count, .pred_valid, .pred_found, .n_snap, .phi_snap, .freq,
    .gain, .beat_valid, .beat_field, .beat_y, .beat_erased,
    .fmt_pattern_ready (mutant_fmt_pattern_ready),
    .replay_go (mutant_replay_go),
    .n_gap (mutant_n_gap),
    .rec_end (mutant_rec_end),
    .fmt_done (mutant_fmt_done),
    .fmt_fail (mutant_fmt_fail),
    .fmt_slip (mutant_fmt_slip),
    .ls_out_valid (mutant_ls_out_valid),
    .ls_out_state (mutant_ls_out_state),
    .result_valid (mutant_result_valid),
    .result_slip (mutant_result_slip),
    .result_fail (mutant_result_fail),
    .result_late (mutant_result_late),
    .result_fraction (mutant_result_fraction)
  );

  // FIRST CYCLE IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  start_in_reset: assume property (@(posedge clk) started || !rst_n);

  // ENVIRONMENT
  // The predictor loads n_snap only in the cycle after rec_start, and ingest
  // gives no rec_start while a recovery is active. The interface
  // specification implies this (Defects and recovery: Request, a request
  // while fmt_busy is high is ignored; Snapshot choice, the snapshot is
  // taken at the request) but does not state that the predictor's outputs
  // hold during a recovery, and no assertion in the RTL checks it.
  snapshot_held: assume property (@(posedge clk)
    !started || original.post_step == '0 || n_snap == $past(n_snap));

  // LEMMA
  // The mutant loads both distances in every cycle but STEP_CORRECT. Its
  // loads of the next two cycles see the same output index, centre and
  // n_snap, so at STEP_FINAL both copies hold the same values.
  logic distances_read;

  assign distances_read = original.post_step == 5'd22 || original.post_step == 5'd23;

  distance_lemma: assert property (@(posedge clk)
    !started || !distances_read
    || {mutant.u_restore.from_centre, mutant.u_restore.from_snapshot}
       == {original.u_restore.from_centre, original.u_restore.from_snapshot});

  // OUTPUTS
  outputs_match: assert property (@(posedge clk)
    {original_fmt_pattern_ready, original_replay_go, original_n_gap, original_rec_end, original_fmt_done,
     original_fmt_fail, original_fmt_slip, original_ls_out_valid, original_ls_out_state, original_result_valid,
     original_result_slip, original_result_fail, original_result_late, original_result_fraction}
    == {mutant_fmt_pattern_ready, mutant_replay_go, mutant_n_gap, mutant_rec_end, mutant_fmt_done,
        mutant_fmt_fail, mutant_fmt_slip, mutant_ls_out_valid, mutant_ls_out_state, mutant_result_valid,
        mutant_result_slip, mutant_result_fail, mutant_result_late, mutant_result_fraction});

endmodule
