// Reset synchronizer with asynchronous assertion and synchronous release.
module rdc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // These two are the only flops with an asynchronous reset and stay off the
  // scan chains.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the pin drives the reset directly. The bypass is a kept
  // cell, so that synthesis cannot merge the raw pin into the released reset
  // in functional mode. When the pin is low, stage2 is low too, so the OR
  // equals a multiplexer.
  AO21x1_ASAP7_75t_R u_bypass (
    .A1 (arst_n),
    .A2 (scan_mode),
    .B  (stage2),
    .Y  (rst_n)
  );

endmodule
