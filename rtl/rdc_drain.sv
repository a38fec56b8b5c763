// Drain: reads committed words in order and sends them with their flags.
module rdc_drain
  import rdc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  word_index_t       committed_ptr,
  input  logic              wr_valid,
  input  word_index_t       wr_word,
  input  logic [1:0]        monitor,

  input  logic [BANKS-1:0]  bank_busy,
  output logic              rd_valid,
  output logic [11:0]       rd_addr,
  input  logic              rd_data_valid,
  input  logic [31:0]       rd_data,

  output logic [1:0]        map_re,
  output logic [6:0]        map_raddr,
  input  logic [127:0]      map_rdata,

  input  logic              mon_a_valid,
  input  logic [31:0]       mon_a_word,
  input  logic [3:0]        mon_a_flags,
  input  logic              mon_b_valid,
  input  logic [31:0]       mon_b_word,
  input  logic [3:0]        mon_b_flags,
  input  logic              beat_valid,
  input  logic [31:0]       beat_y,
  input  logic [3:0]        beat_erased,

  output logic              dr_valid,
  input  logic              dr_ready,
  output logic [31:0]       dr_sample,
  output logic [3:0]        dr_erasure,

  output logic              overrun_set,
  output logic              drop_pulse,
  output logic              drain_pending
);

  localparam int READ_LATENCY = 6;
  localparam int QUEUE_DEPTH = 8;                           // covers the words in flight at full rate
  localparam int LAG_LIMIT = BANKS * 256 - OVERRUN_GUARD;

  word_index_t read_ptr;                                    // next word to read
  logic [3:0]  reserved;                                    // words in flight or queued
  logic        issue;
  logic        pop;
  logic        drop;

  // READ REQUESTS
  // A request goes out only for a bank that the replay lanes and the posted
  // writes leave free, so it is always granted and its latency is fixed.
  assign issue = (monitor == 2'd0)
                 & (read_ptr != committed_ptr)
                 & (reserved < 4'(QUEUE_DEPTH))
                 & ~bank_busy[read_ptr[3:0]];

  assign rd_valid = issue;
  assign rd_addr = read_ptr[11:0];
  assign map_re = {issue & read_ptr[4], issue & ~read_ptr[4]};
  assign map_raddr = read_ptr[11:5];

  // OVERRUN
  // The lag counts the new word against the pointer after this cycle's read.
  // A read and a drop never coincide, since one word arrives per cycle.
  logic [12:0] lag;

  assign lag = wr_word[12:0] + 13'd1 - read_ptr[12:0];
  assign drop = wr_valid & ~issue & (lag > 13'(LAG_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      reserved <= '0;
      drop_pulse <= 1'b0;
    end else begin
      if (issue | drop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      reserved <= reserved + 4'(issue) - 4'(pop);
      drop_pulse <= drop;
    end
  end

  assign overrun_set = drop_pulse;

  // FLAGS
  // The map answers a cycle after the request. The flags then wait for the
  // rest of the read latency to meet their word.
  logic       flag_copy;
  logic [3:0] flag_slot;
  logic [3:0] flag_delay [READ_LATENCY-1];

  always_ff @(posedge clk) begin
    flag_copy <= read_ptr[4];
    flag_slot <= read_ptr[3:0];
    flag_delay[0] <= map_rdata[{flag_copy, flag_slot, 2'b00} +: 4];
    for (int i = 1; i < READ_LATENCY - 1; i++) begin
      flag_delay[i] <= flag_delay[i-1];
    end
  end

  // MONITOR SELECT
  logic        show;
  logic [35:0] show_word;

  always_comb begin
    case (monitor)
      2'd1: begin
        show = mon_a_valid;
        show_word = {mon_a_flags, mon_a_word};
      end
      2'd2: begin
        show = mon_b_valid;
        show_word = {mon_b_flags, mon_b_word};
      end
      2'd3: begin
        show = beat_valid;
        show_word = {beat_erased, beat_y};
      end
      default: begin
        show = 1'b0;
        show_word = '0;
      end
    endcase
  end

  // OUTPUT
  rdc_drain_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (36)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (rd_data_valid),
    .push_word  ({flag_delay[READ_LATENCY-2], rd_data}),
    .pop        (pop),
    .monitor_on (monitor != 2'd0),
    .show       (show),
    .show_word  (show_word),
    .out_valid  (dr_valid),
    .out_ready  (dr_ready),
    .out_word   ({dr_erasure, dr_sample})
  );

  // The gate must also run while words are in flight or shown, and for the
  // cycle that clears a drop pulse.
  assign drain_pending = (read_ptr != committed_ptr) | (reserved != 4'd0) | dr_valid | drop_pulse;

endmodule
