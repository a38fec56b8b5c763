module miter
  import rdc_pkg::*;
(
  input logic               clk,
  input logic               prepare,
  input sample_index_t      field_start,
  input sample_index_t      n_snap,
  input logic [23:0]        phi_snap,
  input logic [19:0]        freq,
  input logic [15:0]        gain,
  input sample_index_t      sample_count,
  input logic signed [18:0] sstar,
  input logic               accepted
);

  // STEP SEQUENCE
  // The restore alone, with its steps in the relock's order from a reset in
  // the first cycle (capture, correction three cycles before the final step)
  // and field_start held. Only n_snap may move, as snapshot_held forbids.
  logic [2:0]    step = 3'd0;
  logic          rst_n;
  sample_index_t field_held;

  always_ff @(posedge clk) begin
    if (step != 3'd7)
      step <= step + 3'd1;
    if (step == 3'd0)
      field_held <= field_start;
  end

  assign rst_n = step != 3'd0;

  logic [59:0] original_restored, mutant_restored;

  rdc_relock_restore original (
    .clk, .rst_n, .prepare, .field_start (field_held), .n_snap, .phi_snap, .freq, .gain, .sample_count,
    .capture (step == 3'd1), .start_correction (step == 3'd2), .sstar, .start_final (step == 3'd5), .accepted,
    .restored (original_restored)
  );

  rdc_relock_restore_mutant mutant (
    .clk, .rst_n, .prepare, .field_start (field_held), .n_snap, .phi_snap, .freq, .gain, .sample_count,
    .capture (step == 3'd1), .start_correction (step == 3'd2), .sstar, .start_final (step == 3'd5), .accepted,
    .restored (mutant_restored)
  );

  outputs_match: assert property (@(posedge clk) original_restored == mutant_restored);

endmodule
