// Window of the words last read by the replay lanes and the tap select of one beat.
module rdc_replay_window #(
  parameter int WORDS = 14,
  parameter int TAPS = 11
) (
  input  logic              clk,
  input  logic              shift,
  input  logic [31:0]       low_word,
  input  logic [3:0]        low_flags,
  input  logic [31:0]       high_word,
  input  logic [3:0]        high_flags,
  input  logic [5:0]        offset,     // first tap, in samples above the oldest word
  output logic [8*TAPS-1:0] taps,
  output logic [TAPS-1:0]   tap_erased
);

  // WORD PAIRS
  // The oldest word sits in the low bits; each shift drops one pair.
  logic [32*WORDS-1:0] samples;
  logic [4*WORDS-1:0]  flags;

  always_ff @(posedge clk) begin
    if (shift) begin
      samples <= {high_word, low_word, samples[32*WORDS-1:64]};
      flags <= {high_flags, low_flags, flags[4*WORDS-1:8]};
    end
  end

  // TAP SELECT
  logic [32*WORDS-1:0] samples_shifted;
  logic [4*WORDS-1:0]  flags_shifted;

  assign samples_shifted = samples >> {offset, 3'b000};
  assign flags_shifted = flags >> offset;

  always_ff @(posedge clk) begin
    taps <= samples_shifted[8*TAPS-1:0];
    tap_erased <= flags_shifted[TAPS-1:0];
  end

endmodule
