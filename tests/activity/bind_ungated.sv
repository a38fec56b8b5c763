// Accesses of the 1.2 macros, whose clock pins take clk itself.
bind rdc_sram_sp sram_port_activity #(
  .PORT  ("clk"),
  .GATED (1'b0)
) u_activity (
  .clk    (clk),
  .gclk   (u_macro.clk),
  .access (u_macro.ce_in)
);

bind rdc_sram_1r1w sram_port_activity #(
  .PORT       ("rclk"),
  .MACRO_LEAF ("g_regfile.u_macro"),
  .GATED      (1'b0)
) u_read_activity (
  .clk    (clk),
  .gclk   (g_regfile.u_macro.rclk),
  .access (g_regfile.u_macro.ren_in)
);

bind rdc_sram_1r1w sram_port_activity #(
  .PORT       ("wclk"),
  .MACRO_LEAF ("g_regfile.u_macro"),
  .GATED      (1'b0)
) u_write_activity (
  .clk    (clk),
  .gclk   (g_regfile.u_macro.wclk),
  .access (g_regfile.u_macro.wen_in)
);
