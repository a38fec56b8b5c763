// Restored loop state: frequency correction and phase at the output sample.
module rdc_relock_restore
  import rdc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               prepare,          // predictor outputs valid, once per recovery
  input  sample_index_t      field_start,
  input  sample_index_t      n_snap,
  input  logic [23:0]        phi_snap,
  input  logic [19:0]        freq,
  input  logic [15:0]        gain,
  input  sample_index_t      sample_count,
  input  logic               capture,          // sample_count is N(T_out - 8)
  input  logic               start_correction,
  input  logic signed [18:0] sstar,
  input  logic               start_final,      // three cycles after start_correction
  input  logic               accepted,
  output logic [59:0]        restored          // three cycles after start_final
);

  // DISTANCES
  sample_index_t centre;
  sample_index_t span;        // dn
  sample_index_t output_index;
  sample_index_t from_centre;
  sample_index_t from_snapshot;

  always_ff @(posedge clk) begin
    centre <= field_start + sample_index_t'(FIELD_LEN / 2);
    if (prepare)
      span <= centre - n_snap;
    if (capture)
      output_index <= sample_count + sample_index_t'(32);
    if (start_correction) begin
      from_centre <= output_index - centre;
      from_snapshot <= output_index - n_snap;
    end
  end

  // RECIPROCAL
  // floor(2^30 / dn) is formed as floor(16 * 2^26 / dn), which keeps the
  // numerator below dn for every dn of 17 or more.
  logic        prepared;
  logic [25:0] reciprocal;

  always_ff @(posedge clk) begin
    if (!rst_n)
      prepared <= 1'b0;
    else
      prepared <= prepare;
  end

  rdc_relock_divider #(
    .DIVISOR_WIDTH  (24),
    .QUOTIENT_WIDTH (26)
  ) u_reciprocal (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (prepared),
    .numerator (24'd16),
    .divisor   (span),
    .quotient  (reciprocal)
  );

  // MULTIPLIER
  // One 20 x 26 signed multiplier serves f*dn, sstar*recip and the final
  // product. The second operand is cut into three slices of 9, 9 and 8 bits
  // so that the partial products and their sum each fit a cycle.
  logic [19:0] operand_a;
  logic [25:0] operand_b;
  logic [29:0] product_low;
  logic [29:0] product_middle;
  logic [28:0] product_high;
  logic [45:0] product;
  logic [19:0] corrected;

  always_ff @(posedge clk) begin
    if (prepared) begin
      operand_a <= freq;
      operand_b <= 26'(signed'(span));
    end else if (start_correction) begin
      operand_a <= 20'(sstar);
      operand_b <= reciprocal;
    end else if (start_final) begin
      operand_a <= accepted ? corrected : freq;
      operand_b <= accepted ? 26'(signed'(from_centre)) : 26'(signed'(from_snapshot));
    end
  end

  always_ff @(posedge clk) begin
    product_low <= 30'(signed'(operand_a) * signed'({1'b0, operand_b[8:0]}));
    product_middle <= 30'(signed'(operand_a) * signed'({1'b0, operand_b[17:9]}));
    product_high <= 29'(signed'(operand_a) * signed'(operand_b[25:18]));
    product <= 46'(signed'(product_low))
             + (46'(signed'(product_middle)) <<< 9)
             + (46'(signed'(product_high)) <<< 18);
  end

  // FREQUENCY
  // corr = (sstar * recip) >>> 22, then f' = f - corr saturated to 20 bits.
  logic signed [24:0] frequency_difference;

  assign frequency_difference = 25'(signed'(freq)) - 25'(signed'(product[45:22]));

  always_comb begin
    if (frequency_difference > 25'sd524287)
      corrected = 20'h7FFFF;
    else if (frequency_difference < -25'sd524288)
      corrected = 20'h80000;
    else
      corrected = frequency_difference[19:0];
  end

  // PHASE
  logic [2:0]  early_pipe;
  logic [23:0] predicted_base;   // phi_snap + ((f dn) >>> 8)
  logic [23:0] accepted_base;
  logic [23:0] base;
  logic [19:0] frequency_out;
  logic [23:0] sstar_held;

  always_ff @(posedge clk) begin
    if (!rst_n)
      early_pipe <= '0;
    else
      early_pipe <= {early_pipe[1:0], prepared};
  end

  always_ff @(posedge clk) begin
    if (early_pipe[2])
      predicted_base <= phi_snap + product[31:8];
    if (start_correction)
      sstar_held <= 24'(sstar);
    accepted_base <= predicted_base - sstar_held;
    if (start_final) begin
      base <= accepted ? accepted_base : phi_snap;
      frequency_out <= accepted ? corrected : freq;
    end
  end

  assign restored = {gain, frequency_out, base + product[31:8]};

endmodule
