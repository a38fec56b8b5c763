// Scan chain output, held low outside test mode.
module rdc_scan_output (
  input  logic chain,
  input  logic scan_mode,
  output logic scan_out
);

  // The chain end is joined to this gate when the chains are stitched, so
  // the cell is instantiated and kept through synthesis.
  AND2x2_ASAP7_75t_R u_and (
    .A (chain),
    .B (scan_mode),
    .Y (scan_out)
  );

endmodule
