// Pattern FIFO of the relock unit and the symbol window of the next field beat.
module rdc_relock_pattern
  import rdc_pkg::*;
#(
  parameter int SPAN = REPLAY_WIDTH + 10
)(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                open_next,          // the recovery still runs next cycle
  input  logic                pattern_valid,
  input  logic [7:0]          pattern,
  output logic                pattern_ready,
  output logic                full,
  input  logic [$clog2(FIELD_BEATS)-1:0] beat_next, // field beat that the window serves
  output logic [SPAN-1:0]     symbol_bit,         // 1 for +1, 0 for -1
  output logic [SPAN-1:0]     symbol_valid        // 0 outside the field
);

  localparam int W = REPLAY_WIDTH;
  localparam int COUNT_WIDTH = $clog2(FIELD_BYTES + 1);
  localparam int PAD_LOW = 6;
  localparam int PADDED = FIELD_LEN + SPAN - W;

  logic [FIELD_BYTES-1:0][7:0] bytes;
  logic [COUNT_WIDTH-1:0]      count;
  logic                        take;
  logic [COUNT_WIDTH-1:0]      count_next;

  // BYTE INTAKE
  assign take = pattern_valid & pattern_ready;
  assign count_next = clear ? '0 : count + COUNT_WIDTH'(take);
  assign full = (count == COUNT_WIDTH'(FIELD_BYTES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      pattern_ready <= 1'b0;
    end else begin
      count <= count_next;
      pattern_ready <= open_next & (count_next < COUNT_WIDTH'(FIELD_BYTES));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < FIELD_BYTES; b++) begin
      if (take && count == COUNT_WIDTH'(b))
        bytes[b] <= pattern;
    end
  end

  // SYMBOL WINDOW
  // The window covers a(jW-6) to a(jW+W+3) of beat j, padded with
  // symbols outside the field that count as 0.
  logic [PADDED-1:0] padded_bit;
  logic [PADDED-1:0] padded_valid;

  assign padded_bit = PADDED'({bytes, PAD_LOW'(0)});
  assign padded_valid = PADDED'({{FIELD_LEN{1'b1}}, PAD_LOW'(0)});

  always_ff @(posedge clk) begin
    symbol_bit <= padded_bit[beat_next * W +: SPAN];
    symbol_valid <= padded_valid[beat_next * W +: SPAN];
  end

endmodule
