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

  logic [SCAN_CHAINS-1:0] original_scan_out, mutant_scan_out;
  logic                   original_dr_valid, mutant_dr_valid;
  logic [31:0]            original_dr_sample, mutant_dr_sample;
  logic [3:0]             original_dr_erasure, mutant_dr_erasure;
  logic                   original_ls_out_valid, mutant_ls_out_valid;
  logic [59:0]            original_ls_out_state, mutant_ls_out_state;
  logic                   original_fmt_pattern_ready, mutant_fmt_pattern_ready;
  logic                   original_fmt_defect, mutant_fmt_defect;
  logic                   original_fmt_busy, mutant_fmt_busy;
  logic                   original_fmt_done, mutant_fmt_done;
  logic [2:0]             original_fmt_slip, mutant_fmt_slip;
  logic                   original_fmt_fail, mutant_fmt_fail;
  logic [31:0]            original_apb_prdata, mutant_apb_prdata;
  logic                   original_apb_pready, mutant_apb_pready;
  logic                   original_apb_pslverr, mutant_apb_pslverr;
  logic                   original_apb_irq, mutant_apb_irq;

  rdc original (
    .clk, .rst_n, .pclk, .presetn, .scan_en, .scan_mode, .scan_in, .scan_out (original_scan_out),
    .eq_valid, .eq_sample, .eq_ta, .dr_valid (original_dr_valid), .dr_ready, .dr_sample (original_dr_sample), .dr_erasure (original_dr_erasure),
    .ls_in_valid, .ls_in_state, .ls_out_valid (original_ls_out_valid), .ls_out_state (original_ls_out_state),
    .fmt_relock_req, .fmt_pattern_valid, .fmt_pattern, .fmt_abort, .fmt_pattern_ready (original_fmt_pattern_ready),
    .fmt_defect (original_fmt_defect), .fmt_busy (original_fmt_busy), .fmt_done (original_fmt_done), .fmt_slip (original_fmt_slip), .fmt_fail (original_fmt_fail),
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata (original_apb_prdata), .apb_pready (original_apb_pready), .apb_pslverr (original_apb_pslverr), .apb_irq (original_apb_irq)
  );

  rdc_mutant mutant (
    .clk, .rst_n, .pclk, .presetn, .scan_en, .scan_mode, .scan_in, .scan_out (mutant_scan_out),
    .eq_valid, .eq_sample, .eq_ta, .dr_valid (mutant_dr_valid), .dr_ready, .dr_sample (mutant_dr_sample), .dr_erasure (mutant_dr_erasure),
    .ls_in_valid, .ls_in_state, .ls_out_valid (mutant_ls_out_valid), .ls_out_state (mutant_ls_out_state),
    .fmt_relock_req, .fmt_pattern_valid, .fmt_pattern, .fmt_abort, .fmt_pattern_ready (mutant_fmt_pattern_ready),
    .fmt_defect (mutant_fmt_defect), .fmt_busy (mutant_fmt_busy), .fmt_done (mutant_fmt_done), .fmt_slip (mutant_fmt_slip), .fmt_fail (mutant_fmt_fail),
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata (mutant_apb_prdata), .apb_pready (mutant_apb_pready), .apb_pslverr (mutant_apb_pslverr), .apb_irq (mutant_apb_irq)
  );

  // OUTPUTS
  // The block's clocks are not modelled, so every register of both copies
  // steps together. Only scan_out is in the fan-out of the mutated pin, and
  // every other port is compared as well.
  scan_match: assert property (@(posedge clk) original_scan_out == mutant_scan_out);

  outputs_match: assert property (@(posedge clk)
    {original_dr_valid, original_dr_sample, original_dr_erasure, original_ls_out_valid, original_ls_out_state,
     original_fmt_pattern_ready, original_fmt_defect, original_fmt_busy, original_fmt_done, original_fmt_slip,
     original_fmt_fail, original_apb_prdata, original_apb_pready, original_apb_pslverr, original_apb_irq}
    == {mutant_dr_valid, mutant_dr_sample, mutant_dr_erasure, mutant_ls_out_valid, mutant_ls_out_state,
        mutant_fmt_pattern_ready, mutant_fmt_defect, mutant_fmt_busy, mutant_fmt_done, mutant_fmt_slip,
        mutant_fmt_fail, mutant_apb_prdata, mutant_apb_pready, mutant_apb_pslverr, mutant_apb_irq});

endmodule
