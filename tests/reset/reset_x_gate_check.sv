`timescale 1ns / 1ps

module reset_x_gate_check (
  input logic clk,
  input logic gclk
);

  // An RTL flop takes a rise to X as a clock edge and so resets even behind
  // an unknown clock gate. Every gate cell is therefore checked directly, in
  // the high phase of clk, from the first edge of the core reset on. The
  // checker is bound to the cell, so it runs on the RTL and on a netlist.
  bit reported = 1'b0;

  initial begin
    reset_x_tb.gates_found++;
  end

  always @(posedge clk) begin
    #0.2;
    if (reset_x_tb.gates_watched && $isunknown(gclk) && !reported) begin
      reported = 1'b1;
      reset_x_tb.fault($sformatf("%m: gated clock is %b", gclk));
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R reset_x_gate_check u_gate_check (
  .clk  (CLK),
  .gclk (GCLK)
);
