module miter
  import rdc_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   pclk,
  input logic                   presetn,
  input logic                   scan_en,
  input logic                   scan_mode,
  input logic [SCAN_CHAINS-1:0] scan_in,
  input logic                   eq_valid,
  input logic [31:0]            eq_sample,
  input logic                   eq_ta,
  input logic                   dr_ready,
  input logic                   ls_in_valid,
  input logic [59:0]            ls_in_state,
  input logic                   fmt_relock_req,
  input logic                   fmt_pattern_valid,
  input logic [7:0]             fmt_pattern,
  input logic                   fmt_abort,
  input logic                   apb_psel,
  input logic                   apb_penable,
  input logic                   apb_pwrite,
  input logic [11:0]            apb_paddr,
  input logic [31:0]            apb_pwdata
);

  logic [SCAN_CHAINS-1:0] original_scan_out;
  logic [SCAN_CHAINS-1:0] mutant_scan_out;

  // Only the scan outputs are compared. No other port is in the fan-out of
  // the mutated pin, and the logic that drives them is cut away.
  rdc original (
    .clk, .rst_n, .pclk, .presetn, .scan_en, .scan_mode, .scan_in, .scan_out (original_scan_out),
    .eq_valid, .eq_sample, .eq_ta, .dr_valid (), .dr_ready, .dr_sample (), .dr_erasure (),
    .ls_in_valid, .ls_in_state, .ls_out_valid (), .ls_out_state (),
    .fmt_relock_req, .fmt_pattern_valid, .fmt_pattern, .fmt_abort, .fmt_pattern_ready (),
    .fmt_defect (), .fmt_busy (), .fmt_done (), .fmt_slip (), .fmt_fail (),
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata (), .apb_pready (), .apb_pslverr (), .apb_irq ()
  );

  rdc_mutant mutant (
    .clk, .rst_n, .pclk, .presetn, .scan_en, .scan_mode, .scan_in, .scan_out (mutant_scan_out),
    .eq_valid, .eq_sample, .eq_ta, .dr_valid (), .dr_ready, .dr_sample (), .dr_erasure (),
    .ls_in_valid, .ls_in_state, .ls_out_valid (), .ls_out_state (),
    .fmt_relock_req, .fmt_pattern_valid, .fmt_pattern, .fmt_abort, .fmt_pattern_ready (),
    .fmt_defect (), .fmt_busy (), .fmt_done (), .fmt_slip (), .fmt_fail (),
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata (), .apb_pready (), .apb_pslverr (), .apb_irq ()
  );

  outputs_match: assert property (@(posedge clk) original_scan_out == mutant_scan_out);

endmodule
