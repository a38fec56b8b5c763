module miter
  import rdc_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               prepare,
  input sample_index_t      field_start,
  input sample_index_t      n_snap,
  input logic [23:0]        phi_snap,
  input logic [19:0]        freq,
  input logic [15:0]        gain,
  input sample_index_t      sample_count,
  input logic               capture,
  input logic               start_correction,
  input logic signed [18:0] sstar,
  input logic               start_final,
  input logic               accepted
);

  logic [59:0] original_restored;
  logic [59:0] mutant_restored;

  rdc_relock_restore original (
    .clk, .rst_n, .prepare, .field_start, .n_snap, .phi_snap, .freq, .gain, .sample_count,
    .capture, .start_correction, .sstar, .start_final, .accepted,
    .restored (original_restored)
  );

  rdc_relock_restore_mutant mutant (
    .clk, .rst_n, .prepare, .field_start, .n_snap, .phi_snap, .freq, .gain, .sample_count,
    .capture, .start_correction, .sstar, .start_final, .accepted,
    .restored (mutant_restored)
  );

  // FIRST CYCLE IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  start_in_reset: assume property (@(posedge clk) started || !rst_n);

  // DIVIDER LEMMAS
  // Every register pair but divisor_3 is held equal by the generated lemma.
  // While a division runs, both divisor_3 registers hold three times span.
  logic [25:0] span_times_3;

  assign span_times_3 = 26'(original.span) + (26'(original.span) << 1);

  original_divisor: assert property (@(posedge clk)
    !started || original.u_reciprocal.steps_left == '0 || original.prepared
    || original.u_reciprocal.divisor_3 == span_times_3);

  mutant_divisor: assert property (@(posedge clk)
    !started || $past(prepare) || mutant.u_reciprocal.divisor_3 == span_times_3);

  // OUTPUTS
  outputs_match: assert property (@(posedge clk) original_restored == mutant_restored);

endmodule
