// Each gated macro clock pin against the access pin that it clocks.
bind rdc_sram_sp sram_port_activity #(
  .PORT      ("clk"),
  .GATE_LEAF ("u_clock_gate")
) u_activity (
  .clk    (clk),
  .gclk   (u_macro.clk),
  .access (u_macro.ce_in)
);

bind rdc_sram_1r1w sram_port_activity #(
  .PORT       ("rclk"),
  .MACRO_LEAF ("g_regfile.u_macro"),
  .GATE_LEAF  ("u_read_gate")
) u_read_activity (
  .clk    (clk),
  .gclk   (g_regfile.u_macro.rclk),
  .access (g_regfile.u_macro.ren_in)
);

bind rdc_sram_1r1w sram_port_activity #(
  .PORT       ("wclk"),
  .MACRO_LEAF ("g_regfile.u_macro"),
  .GATE_LEAF  ("u_write_gate")
) u_write_activity (
  .clk    (clk),
  .gclk   (g_regfile.u_macro.wclk),
  .access (g_regfile.u_macro.wen_in)
);
