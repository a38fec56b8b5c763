// Functional views of the kit cells that the RTL instantiates.
module AND2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule

module AO21x1_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B,
  output logic Y
);

  assign Y = (A1 & A2) | B;

endmodule

// The enable is taken while the clock is low and held while it is high.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  always_latch begin
    if (!CLK)
      enable_held = ENA | SE;
  end

  assign GCLK = CLK & enable_held;

endmodule
