// Radix-4 restoring divider giving floor(numerator * 2^QUOTIENT_WIDTH / divisor).
module rdc_relock_divider #(
  parameter int DIVISOR_WIDTH = 24,
  parameter int QUOTIENT_WIDTH = 16     // even; two bits per cycle
)(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVISOR_WIDTH-1:0]  numerator,    // must be below the divisor
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient      // QUOTIENT_WIDTH/2 cycles after start
);

  localparam int RW = DIVISOR_WIDTH + 2;
  localparam int STEPS = QUOTIENT_WIDTH / 2;

  logic [$clog2(STEPS+1)-1:0] steps_left;

  always_ff @(posedge clk) begin
    if (!rst_n)
      steps_left <= '0;
    else if (start)
      steps_left <= ($clog2(STEPS+1))'(STEPS);
    else if (steps_left != '0)
      steps_left <= steps_left - 1'b1;
  end

  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [RW-1:0]            divisor_1;
  logic [RW-1:0]            divisor_2;
  logic [RW-1:0]            divisor_3;

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= numerator;
      divisor_1 <= RW'(divisor);
      divisor_2 <= RW'(divisor) << 1;
      divisor_3 <= RW'(divisor) + (RW'(divisor) << 1);
      quotient <= '0;
    end else if (steps_left != '0) begin
      logic [RW-1:0] shifted;
      logic [RW:0]   minus_3;
      logic [RW:0]   minus_2;
      logic [RW:0]   minus_1;
      shifted = {remainder, 2'b00};
      minus_3 = {1'b0, shifted} - {1'b0, divisor_3};
      minus_2 = {1'b0, shifted} - {1'b0, divisor_2};
      minus_1 = {1'b0, shifted} - {1'b0, divisor_1};
      if (!minus_3[RW]) begin
        remainder <= minus_3[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[QUOTIENT_WIDTH-3:0], 2'd3};
      end else if (!minus_2[RW]) begin
        remainder <= minus_2[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[QUOTIENT_WIDTH-3:0], 2'd2};
      end else if (!minus_1[RW]) begin
        remainder <= minus_1[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[QUOTIENT_WIDTH-3:0], 2'd1};
      end else begin
        remainder <= shifted[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[QUOTIENT_WIDTH-3:0], 2'd0};
      end
    end
  end

endmodule
