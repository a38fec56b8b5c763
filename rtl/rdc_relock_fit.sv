// Correlation peak around the decision and its three-point sub-sample fit.
module rdc_relock_fit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [2:0]        slip_index,   // d+3, held from start on
  input  logic [10:0][15:0] correlation,  // index o+6
  input  logic [23:0]       target,
  output logic              peak,         // R0 above both neighbours, 6 cycles after start
  output logic signed [15:0] fraction     // 2^-16 sample, 15 cycles after start
);

  // SEQUENCE
  // Passes for s = d-1, d, d+1 are issued in the start cycle and the two
  // after it; each pass is one operand cycle, one product cycle and one sum.
  logic [2:0] sequence_step;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sequence_step <= '0;
    else if (start)
      sequence_step <= 3'd1;
    else if (sequence_step != '0)
      sequence_step <= sequence_step + 3'd1;
  end

  // OPERANDS
  logic [1:0]        pass;
  logic [3:0]        first_index;
  logic [15:0][15:0] padded;
  logic [2:0][15:0]  operand;

  assign padded = {80'b0, correlation};

  assign pass = start ? 2'd0 : sequence_step[1:0];
  assign first_index = 4'(slip_index) + 4'(pass);

  always_ff @(posedge clk) begin
    operand[0] <= padded[first_index + 4'd2];
    operand[1] <= padded[first_index + 4'd1];
    operand[2] <= padded[first_index];
  end

  // PRODUCTS
  // Each tap multiplies the two bytes of its correlation apart, and the six
  // partial products meet in the sum.
  logic [2:0][16:0] product_low;
  logic [2:0][16:0] product_high;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      product_low[t] <= 17'(signed'(target[8*t +: 8]) * signed'({1'b0, operand[t][7:0]}));
      product_high[t] <= 17'(signed'(target[8*t +: 8]) * signed'(operand[t][15:8]));
    end
  end

  // SUMS
  logic signed [24:0] sum;
  logic signed [24:0] r_minus;
  logic signed [24:0] r_zero;
  logic signed [24:0] r_plus;

  always_comb begin
    sum = '0;
    for (int t = 0; t < 3; t++)
      sum = sum + 25'(signed'(product_low[t])) + (25'(signed'(product_high[t])) <<< 8);
  end

  always_ff @(posedge clk) begin
    if (sequence_step == 3'd2)
      r_minus <= sum;
    if (sequence_step == 3'd3)
      r_zero <= sum;
    if (sequence_step == 3'd4)
      r_plus <= sum;
  end

  // FIT TERMS
  logic [24:0] numerator;
  logic [25:0] denominator;
  logic        positive;
  logic        level;

  always_ff @(posedge clk) begin
    if (sequence_step == 3'd5) begin
      logic signed [25:0] spread;
      spread = 26'(r_plus) - 26'(r_minus);
      numerator <= spread[25] ? 25'(-spread) : spread[24:0];
      denominator <= 26'((27'(r_zero) <<< 1) - 27'(r_minus) - 27'(r_plus));
      positive <= (r_plus > r_minus);
      level <= (r_plus == r_minus);
      peak <= (r_zero > r_minus) && (r_zero > r_plus);
    end
  end

  // DIVISION
  // With a strict peak the denominator exceeds the spread by 2 (R0 - max(Rm, Rp)),
  // so the quotient stays below 2^16 and the clamp at 2^15 is never reached.
  logic [15:0] quotient;

  rdc_relock_divider #(
    .DIVISOR_WIDTH  (26),
    .QUOTIENT_WIDTH (16)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (sequence_step == 3'd6),
    .numerator (26'(numerator)),
    .divisor   (denominator),
    .quotient  (quotient)
  );

  // FRACTION
  always_comb begin
    if (level)
      fraction = '0;
    else if (positive)
      fraction = signed'({1'b0, quotient[15:1]});
    else
      fraction = -signed'({1'b0, quotient[15:1]});
  end

endmodule
