// Amplitude-drop detector over a sliding window of eight samples.
module rdc_ingest_amplitude (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [31:0] sample,
  input  logic [10:0] thresh,
  output logic [3:0]  low                // for the word taken last cycle
);

  logic [7:0] magnitude [4];             // |x| of the word taken last cycle
  logic       magnitude_valid;
  logic [7:0] history [7];               // |x| of the seven samples before it, newest first

  // MAGNITUDES
  // The magnitude is taken before the input register because the window sums
  // fill the following cycle. |-128| is 128, which still fits eight bits.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      magnitude[i] <= sample[8*i+7] ? 8'(-sample[8*i +: 8]) : sample[8*i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= sample_valid;
    end
  end

  // HISTORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 7; j++) begin
        history[j] <= '0;
      end
    end else if (magnitude_valid) begin
      for (int i = 0; i < 4; i++) begin
        history[i] <= magnitude[3-i];
      end
      for (int j = 4; j < 7; j++) begin
        history[j] <= history[j-4];
      end
    end
  end

  // WINDOW SUMS
  logic [10:0] window_sum [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window_sum[i] = '0;
      for (int k = 0; k <= i; k++) begin
        window_sum[i] = window_sum[i] + 11'(magnitude[k]);
      end
      for (int j = 0; j < 7 - i; j++) begin
        window_sum[i] = window_sum[i] + 11'(history[j]);
      end
      low[i] = window_sum[i] < thresh;
    end
  end

endmodule
