// Branch metrics of the seven slip states, three pipeline stages per field beat.
module rdc_relock_branch
  import rdc_pkg::*;
#(
  parameter int SPAN = REPLAY_WIDTH + 10,
  parameter int BRANCH_WIDTH = 13
)(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         take,           // a field beat is on beat_y
  input  logic [8*REPLAY_WIDTH-1:0]    beat_y,
  input  logic [REPLAY_WIDTH-1:0]      beat_erased,
  input  logic [SPAN-1:0]              symbol_bit,
  input  logic [SPAN-1:0]              symbol_valid,
  input  logic [23:0]                  target,
  output logic                         sample_valid,
  output logic [8*REPLAY_WIDTH-1:0]    sample_y,
  output logic [REPLAY_WIDTH-1:0]      sample_erased,
  output logic [SPAN-1:0]              sample_bit,
  output logic [SPAN-1:0]              sample_symbol_valid,
  output logic                         branch_valid,
  output logic [6:0][BRANCH_WIDTH-1:0] branch
);

  localparam int W = REPLAY_WIDTH;
  localparam int EXPECTED = W + 6;     // e(k) for k = jW-3 .. jW+W+2

  logic distance_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      distance_valid <= 1'b0;
      branch_valid <= 1'b0;
    end else begin
      sample_valid <= take & ~clear;
      distance_valid <= sample_valid & ~clear;
      branch_valid <= distance_valid & ~clear;
    end
  end

  // TAPS
  logic [2:0][8:0] tap_plus;
  logic [2:0][8:0] tap_minus;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      tap_plus[t] <= 9'(signed'(target[8*t +: 8]));
      tap_minus[t] <= -9'(signed'(target[8*t +: 8]));
    end
  end

  function automatic logic signed [9:0] tap_term(input logic signed [8:0] plus,
                                                 input logic signed [8:0] minus,
                                                 input logic bit_value,
                                                 input logic valid);
    if (!valid)
      return '0;
    return bit_value ? 10'(plus) : 10'(minus);
  endfunction

  // EXPECTED SAMPLES
  logic [EXPECTED-1:0][9:0] expected;

  always_ff @(posedge clk) begin
    for (int e = 0; e < EXPECTED; e++) begin
      expected[e] <= tap_term(tap_plus[0], tap_minus[0], symbol_bit[e + 3], symbol_valid[e + 3])
                   + tap_term(tap_plus[1], tap_minus[1], symbol_bit[e + 2], symbol_valid[e + 2])
                   + tap_term(tap_plus[2], tap_minus[2], symbol_bit[e + 1], symbol_valid[e + 1]);
    end
    sample_y <= beat_y;
    sample_erased <= beat_erased;
    sample_bit <= symbol_bit;
    sample_symbol_valid <= symbol_valid;
  end

  // DISTANCES
  // |y - e| is kept as its ones' complement magnitude plus a carry bit, so
  // that the stage needs one subtractor; the carries are added in the sum.
  logic [6:0][W-1:0][8:0] magnitude;
  logic [6:0][W-1:0]      carry;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 7; s++) begin
      for (int i = 0; i < W; i++) begin
        logic signed [10:0] difference;
        difference = 11'(signed'(sample_y[8*i +: 8])) - 11'(signed'(expected[i + s]));
        magnitude[s][i] <= sample_erased[i] ? '0 : (difference[8:0] ^ {9{difference[10]}});
        carry[s][i] <= ~sample_erased[i] & difference[10];
      end
    end
  end

  // BRANCH SUMS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 7; s++) begin
      logic [BRANCH_WIDTH-1:0] sum;
      sum = '0;
      for (int i = 0; i < W; i++)
        sum = sum + BRANCH_WIDTH'(magnitude[s][i]) + BRANCH_WIDTH'(carry[s][i]);
      branch[s] <= sum;
    end
  end
endmodule
