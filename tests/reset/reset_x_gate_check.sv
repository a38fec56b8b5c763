`timescale 1ns / 1ps

module reset_x_gate_check (
  input logic       clk,
  input logic       core_rst_n,
  input logic [3:0] gclk
);

  // An RTL flop takes a rise to X as a clock edge and so resets even behind
  // an unknown clock gate. The gated clocks are therefore checked directly,
  // in the high phase of clk, from the first edge of a core reset on.
  localparam string GATE_NAME [4] = '{"clk_replay", "clk_predictor", "clk_relock", "clk_drain"};

  bit watched = 1'b0;
  bit reported [4];

  always @(posedge clk) begin
    watched |= core_rst_n === 1'b0;
    #0.2;
    for (int gate = 0; gate < 4; gate++) begin
      if (watched && $isunknown(gclk[3 - gate]) && !reported[gate]) begin
        reported[gate] = 1'b1;
        $error("reset_x: %m: %s is %b at %0t ps", GATE_NAME[gate], gclk[3 - gate], $realtime);
      end
    end
  end

endmodule

bind rdc reset_x_gate_check u_gate_check (
  .clk        (clk),
  .core_rst_n (core_rst_n),
  .gclk       ({clk_replay, clk_predictor, clk_relock, clk_drain})
);
