// Bit correlations C(-6) to C(+4) and the unerased count over the field.
module rdc_relock_correlator
  import rdc_pkg::*;
#(
  parameter int SPAN = REPLAY_WIDTH + 10
)(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic                      sample_valid,
  input  logic [8*REPLAY_WIDTH-1:0] sample_y,
  input  logic [REPLAY_WIDTH-1:0]   sample_erased,
  input  logic [SPAN-1:0]           sample_bit,
  input  logic [SPAN-1:0]           sample_symbol_valid,
  output logic [10:0][15:0]         correlation,    // index o+6
  output logic [7:0]                unerased
);

  localparam int W = REPLAY_WIDTH;
  localparam int COUNT_WIDTH = $clog2(W + 1);

  logic                   partial_valid;
  logic [10:0][11:0]      partial;
  logic [COUNT_WIDTH-1:0] partial_count;

  // BEAT SUMS
  // -y is taken as ~y with a carry of one, counted into the same sum.
  always_ff @(posedge clk) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= sample_valid & ~clear;
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 11; o++) begin
      logic [11:0] sum;
      sum = '0;
      for (int i = 0; i < W; i++) begin
        logic use_sample;
        logic negate;
        use_sample = ~sample_erased[i] & sample_symbol_valid[i + o];
        negate = use_sample & ~sample_bit[i + o];
        sum = sum + ({12{use_sample}} & (12'(signed'(sample_y[8*i +: 8])) ^ {12{negate}}))
                  + 12'(negate);
      end
      partial[o] <= sum;
    end
    partial_count <= COUNT_WIDTH'(W) - COUNT_WIDTH'($countones(sample_erased));
  end

  // ACCUMULATION
  always_ff @(posedge clk) begin
    if (clear) begin
      correlation <= '0;
      unerased <= '0;
    end else if (partial_valid) begin
      for (int o = 0; o < 11; o++)
        correlation[o] <= correlation[o] + 16'(signed'(partial[o]));
      unerased <= unerased + 8'(partial_count);
    end
  end

endmodule
