module miter (
  input logic clk,
  input logic chain,
  input logic scan_mode
);

  logic original_scan_out;
  logic mutant_scan_out;

  // The gate alone, with its chain input free as it is once the chains are
  // stitched, and pin B inverted as the mutant inverts it in the top.
  rdc_scan_output original (
    .chain,
    .scan_mode,
    .scan_out (original_scan_out)
  );

  rdc_scan_output mutant (
    .chain,
    .scan_mode (!scan_mode),
    .scan_out  (mutant_scan_out)
  );

  outputs_match: assert property (@(posedge clk) original_scan_out == mutant_scan_out);

endmodule
