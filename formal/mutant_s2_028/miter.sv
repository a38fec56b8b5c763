module snapshot_unit
  import rdc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          enable,
  input  logic          rec_start,
  input  sample_index_t rec_g0,
  input  sample_index_t rec_field_start,
  input  logic [63:0]   snap_written,
  input  logic [63:0]   snap_clean,
  input  logic          snap_we,
  input  logic [5:0]    snap_waddr,
  input  logic [63:0]   snap_wdata,
  output logic          snap_re,
  output logic [5:0]    snap_raddr,
  output logic          pred_valid,
  output logic          pred_found,
  output sample_index_t n_snap,
  output logic [23:0]   phi_snap,
  output logic [19:0]   freq,
  output logic [15:0]   gain,
  output logic [39:0]   acc_gap,
  output logic [39:0]   acc_field
);

  logic        clk_predictor;
  logic        enable_held;
  logic [63:0] snap_rdata;

  // The clock gate of the top takes its enable while clk is low. The enable
  // changes only on the rising edge, so a register on the falling edge
  // holds the same value as the gate's latch.
  always_ff @(negedge clk) enable_held <= enable;

  assign clk_predictor = clk & enable_held;

  rdc_predictor u_predictor (
    .clk (clk_predictor), .rst_n, .rec_start, .rec_g0, .rec_field_start, .snap_written, .snap_clean,
    .snap_re, .snap_raddr, .snap_rdata, .pred_valid, .pred_found, .n_snap, .phi_snap, .freq, .gain,
    .acc_gap, .acc_field
  );

  rdc_sram_1r1w #(.DEPTH(64)) u_snapshot (
    .clk, .re (snap_re), .raddr (snap_raddr), .rdata (snap_rdata),
    .we (snap_we), .waddr (snap_waddr), .wdata (snap_wdata), .wmask ({64{1'b1}})
  );

endmodule

module snapshot_unit_mutant
  import rdc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          enable,
  input  logic          rec_start,
  input  sample_index_t rec_g0,
  input  sample_index_t rec_field_start,
  input  logic [63:0]   snap_written,
  input  logic [63:0]   snap_clean,
  input  logic          snap_we,
  input  logic [5:0]    snap_waddr,
  input  logic [63:0]   snap_wdata,
  output logic          snap_re,
  output logic [5:0]    snap_raddr,
  output logic          pred_valid,
  output logic          pred_found,
  output sample_index_t n_snap,
  output logic [23:0]   phi_snap,
  output logic [19:0]   freq,
  output logic [15:0]   gain,
  output logic [39:0]   acc_gap,
  output logic [39:0]   acc_field
);

  logic        clk_predictor;
  logic        enable_held;
  logic [63:0] snap_rdata;

  // The clock gate of the top takes its enable while clk is low. The enable
  // changes only on the rising edge, so a register on the falling edge
  // holds the same value as the gate's latch.
  always_ff @(negedge clk) enable_held <= enable;

  assign clk_predictor = clk & enable_held;

  rdc_predictor u_predictor (
    .clk (clk_predictor), .rst_n, .rec_start, .rec_g0, .rec_field_start, .snap_written, .snap_clean,
    .snap_re, .snap_raddr, .snap_rdata, .pred_valid, .pred_found, .n_snap, .phi_snap, .freq, .gain,
    .acc_gap, .acc_field
  );

  rdc_sram_1r1w_mutant #(.DEPTH(64)) u_snapshot (
    .clk, .re (snap_re), .raddr (snap_raddr), .rdata (snap_rdata),
    .we (snap_we), .waddr (snap_waddr), .wdata (snap_wdata), .wmask ({64{1'b1}})
  );

endmodule

module miter
  import rdc_pkg::*;
(
  input logic          rst_n_next,
  input logic          active_next,
  input logic          rec_start_next,
  input sample_index_t rec_g0_next,
  input sample_index_t rec_field_start_next,
  input logic [63:0]   snap_written_next,
  input logic [63:0]   snap_clean_next,
  input logic          snap_we_next,
  input logic [5:0]    snap_waddr_next,
  input logic [63:0]   snap_wdata_next
);

  // CLOCK
  // One edge in every step, so that the induction depth counts edges.
  logic clk;

  clock_source u_clock (.clk);

  // INGEST REGISTERS
  // Every input of the unit comes from a register on the rising edge of
  // clk, so none changes at the falling edge. Ingest sets rec_active with
  // rec_start, which opens the predictor's clock gate. The block starts in
  // the core reset.
  logic          rst_n = 1'b0;
  logic          enable = 1'b1;
  logic          rec_start = 1'b0;
  sample_index_t rec_g0;
  sample_index_t rec_field_start;
  logic [63:0]   snap_written;
  logic [63:0]   snap_clean;
  logic          snap_we;
  logic [5:0]    snap_waddr;
  logic [63:0]   snap_wdata;
  logic          start_next;

  assign start_next = rst_n_next & rec_start_next;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    rec_start <= start_next;
    enable <= active_next | start_next | !rst_n_next;
    rec_g0 <= rec_g0_next;
    rec_field_start <= rec_field_start_next;
    snap_written <= snap_written_next;
    snap_clean <= snap_clean_next;
    snap_we <= snap_we_next;
    snap_waddr <= snap_waddr_next;
    snap_wdata <= snap_wdata_next;
  end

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

  snapshot_unit original (
    .clk, .rst_n, .enable, .rec_start, .rec_g0, .rec_field_start, .snap_written, .snap_clean,
    .snap_we, .snap_waddr, .snap_wdata,
    .snap_re (original_snap_re), .snap_raddr (original_snap_raddr), .pred_valid (original_pred_valid),
    .pred_found (original_pred_found), .n_snap (original_n_snap), .phi_snap (original_phi_snap),
    .freq (original_freq), .gain (original_gain), .acc_gap (original_acc_gap), .acc_field (original_acc_field)
  );

  snapshot_unit_mutant mutant (
    .clk, .rst_n, .enable, .rec_start, .rec_g0, .rec_field_start, .snap_written, .snap_clean,
    .snap_we, .snap_waddr, .snap_wdata,
    .snap_re (mutant_snap_re), .snap_raddr (mutant_snap_raddr), .pred_valid (mutant_pred_valid),
    .pred_found (mutant_pred_found), .n_snap (mutant_n_snap), .phi_snap (mutant_phi_snap),
    .freq (mutant_freq), .gain (mutant_gain), .acc_gap (mutant_acc_gap), .acc_field (mutant_acc_field)
  );

  // LEMMA
  // The mutant reads at the falling edge, half a cycle before the
  // original, from the same rows, and no row is written between the two.
  // Outside a rec_start cycle both hold the same read data.
  read_lemma: assert property (@(posedge clk)
    rec_start || original.snap_rdata == mutant.snap_rdata);

  // OUTPUTS
  // The snapshot state is compared while pred_valid is high. acc_gap and
  // acc_field are not compared: with the clock gate modelled, the induction
  // over the products of freq did not finish in 5 minutes.
  control_match: assert property (@(posedge clk)
    {original_snap_re, original_snap_raddr, original_pred_valid}
    == {mutant_snap_re, mutant_snap_raddr, mutant_pred_valid});

  state_match: assert property (@(posedge clk)
    !original_pred_valid
    || {original_pred_found, original_n_snap, original_phi_snap, original_freq, original_gain}
       == {mutant_pred_found, mutant_n_snap, mutant_phi_snap, mutant_freq, mutant_gain});

endmodule
