module miter
  import rdc_pkg::*;
(
  input logic          clk,
  input logic          rst_n,
  input logic          rec_start,
  input sample_index_t rec_g0,
  input sample_index_t rec_field_start,
  input logic [63:0]   snap_written,
  input logic [63:0]   snap_clean,
  input logic [63:0]   snap_rdata
);

  logic          original_snap_re, mutant_snap_re;
  logic [5:0]    original_snap_raddr, mutant_snap_raddr;
  logic          original_pred_valid, mutant_pred_valid;
  logic          original_pred_found, mutant_pred_found;
  sample_index_t original_n_snap, mutant_n_snap;
  logic [23:0]   original_phi_snap, mutant_phi_snap;
  logic [19:0]   original_freq, mutant_freq;
  logic [15:0]   original_gain, mutant_gain;
  logic [39:0]   original_acc_gap, mutant_acc_gap;
  logic [39:0]   original_acc_field, mutant_acc_field;

  rdc_predictor original (
    .clk, .rst_n, .rec_start, .rec_g0, .rec_field_start, .snap_written, .snap_clean,
    .snap_re (original_snap_re), .snap_raddr (original_snap_raddr), .snap_rdata,
    .pred_valid (original_pred_valid), .pred_found (original_pred_found), .n_snap (original_n_snap),
    .phi_snap (original_phi_snap), .freq (original_freq), .gain (original_gain),
    .acc_gap (original_acc_gap), .acc_field (original_acc_field)
  );

  rdc_predictor_mutant mutant (
    .clk, .rst_n, .rec_start, .rec_g0, .rec_field_start, .snap_written, .snap_clean,
    .snap_re (mutant_snap_re), .snap_raddr (mutant_snap_raddr), .snap_rdata,
    .pred_valid (mutant_pred_valid), .pred_found (mutant_pred_found), .n_snap (mutant_n_snap),
    .phi_snap (mutant_phi_snap), .freq (mutant_freq), .gain (mutant_gain),
    .acc_gap (mutant_acc_gap), .acc_field (mutant_acc_field)
  );

  // FIRST CYCLE IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  start_in_reset: assume property (@(posedge clk) started || !rst_n);

  // LEMMA
  frequency_lemma: assert property (@(posedge clk)
    !started || !original_pred_valid || original.freq == mutant.freq);

  // PREDICTION AGE
  // The products take freq one cycle after pred_valid rises, and acc_gap
  // and acc_field one cycle after them.
  logic valid_1 = 1'b0;
  logic valid_2 = 1'b0;

  always_ff @(posedge clk) begin
    valid_1 <= original_pred_valid;
    valid_2 <= valid_1 & original_pred_valid;
  end

  product_lemma: assert property (@(posedge clk)
    !(valid_1 && original_pred_valid)
    || {original.gap_low, original.gap_high, original.field_low, original.field_high}
       == {mutant.gap_low, mutant.gap_high, mutant.field_low, mutant.field_high});

  // OUTPUTS
  // The snapshot state is compared while pred_valid is high, and the
  // accumulator start values from two cycles after it rises.
  control_match: assert property (@(posedge clk)
    {original_snap_re, original_snap_raddr, original_pred_valid}
    == {mutant_snap_re, mutant_snap_raddr, mutant_pred_valid});

  state_match: assert property (@(posedge clk)
    !original_pred_valid
    || {original_pred_found, original_n_snap, original_phi_snap, original_freq, original_gain}
       == {mutant_pred_found, mutant_n_snap, mutant_phi_snap, mutant_freq, mutant_gain});

  start_values_match: assert property (@(posedge clk)
    !(valid_2 && original_pred_valid) || {original_acc_gap, original_acc_field} == {mutant_acc_gap, mutant_acc_field});

endmodule
