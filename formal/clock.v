module clock_source (
  output reg clk
);

  always @($global_clock)
    clk <= !clk;

endmodule
