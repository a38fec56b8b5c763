// One output sample of the replay: four-tap interpolation, gain and saturation.
module rdc_replay_lane (
  input  logic              clk,
  input  logic [31:0]       taps,          // x(n+P-1) in bits 7:0 up to x(n+P+2)
  input  logic [3:0]        tap_erased,
  input  logic [35:0]       coefficients,  // c[q][k] in bits 9k+8:9k
  input  logic [15:0]       gain,
  output logic [7:0]        y,
  output logic              erased
);

  // TAP PRODUCTS
  logic signed [15:0] product [4];
  logic               erased_product;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product[k] <= $signed(taps[8*k +: 8]) * $signed(coefficients[9*k +: 9]);
    end
    erased_product <= |tap_erased;
  end

  // TAP SUM
  // u stays within +/-20,480 because no coefficient row sums above 160 in
  // magnitude, so 16 bits hold it.
  logic signed [15:0] interpolated;
  logic               erased_sum;

  always_ff @(posedge clk) begin
    interpolated <= product[0] + product[1] + product[2] + product[3];
    erased_sum <= erased_product;
  end

  // GAIN
  // The gain is split into two bytes. The low product is shifted by 8 before
  // the final add, which is exact because the high product has no bits there.
  logic signed [24:0] high_product;
  logic signed [24:0] low_product;
  logic signed [24:0] gain_high;
  logic signed [16:0] gain_low;
  logic               erased_gain;

  assign high_product = interpolated * $signed({1'b0, gain[15:8]});
  assign low_product = interpolated * $signed({1'b0, gain[7:0]});

  always_ff @(posedge clk) begin
    gain_high <= high_product;
    gain_low <= low_product[24:8];
    erased_gain <= erased_sum;
  end

  // SATURATION
  logic signed [25:0] scaled;
  logic signed [14:0] shifted;

  assign scaled = 26'(gain_high) + 26'(gain_low);
  assign shifted = scaled[25:11];

  always_ff @(posedge clk) begin
    if (shifted > 15'sd127) begin
      y <= 8'h7f;
    end else if (shifted < -15'sd128) begin
      y <= 8'h80;
    end else begin
      y <= shifted[7:0];
    end
    erased <= erased_gain;
  end

endmodule
