// Crossbar hub: central request station, committed pointer and lane registers.
module rdc_xbar_hub
  import rdc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     wr_valid,
  input  word_index_t              wr_word,
  input  logic [31:0]              wr_data,
  output word_index_t              committed_ptr,

  input  logic                     ra_valid,
  input  logic [11:0]              ra_addr,
  input  logic                     rb_valid,
  input  logic [11:0]              rb_addr,
  input  logic                     rd_valid,
  input  logic [11:0]              rd_addr,
  output logic [BANKS-1:0]         bank_busy,

  output logic [2:0][BANKS-1:0]    read_bank,      // lanes A, B and drain
  output logic [2:0][7:0]          read_row,
  output logic [BANKS-1:0]         write_bank,
  output logic [7:0]               write_row,
  output logic [31:0]              write_data,
  output logic [BANKS-1:0]         slot_full,

  input  logic [BANKS/4-1:0][2:0]  return_valid,   // per cluster and lane
  input  logic [BANKS/4-1:0][2:0][31:0] return_data,

  output logic                     ra_data_valid,
  output logic [31:0]              ra_data,
  output logic                     rb_data_valid,
  output logic [31:0]              rb_data,
  output logic                     rd_data_valid,
  output logic [31:0]              rd_data
);

  localparam int CLUSTERS = BANKS / 4;

  logic [2:0][BANKS-1:0] request_bank;
  logic                  write_valid;
  word_index_t           write_word;

  // REQUEST DECODE
  // The valid masks the decoded bank, so that an unknown idle address does
  // not spread into the stations.
  assign request_bank[0] = {BANKS{ra_valid}} & (BANKS'(1) << ra_addr[3:0]);
  assign request_bank[1] = {BANKS{rb_valid}} & (BANKS'(1) << rb_addr[3:0]);
  assign request_bank[2] = {BANKS{rd_valid}} & (BANKS'(1) << rd_addr[3:0]);

  assign bank_busy = request_bank[0] | request_bank[1] | slot_full;

  // CENTRAL REQUEST STATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= '0;
      write_bank <= '0;
      write_valid <= 1'b0;
    end else begin
      read_bank <= request_bank;
      write_bank <= BANKS'(wr_valid) << wr_word[3:0];
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_row[0] <= ra_addr[11:4];
    read_row[1] <= rb_addr[11:4];
    read_row[2] <= rd_addr[11:4];
    write_word <= wr_word;
    write_data <= wr_data;
  end

  assign write_row = write_word[11:4];

  // SLOT STATE
  // A copy of the slot flags of the bank stations, kept here from the same
  // requests, so that the committed pointer and bank_busy need no wire back
  // from the clusters. Synthesis must keep both copies, although they are
  // equal.
  logic [BANKS-1:0] read_any;

  assign read_any = read_bank[0] | read_bank[1] | read_bank[2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_full <= '0;
    else
      slot_full <= (read_any & (slot_full | write_bank)) | (~read_any & slot_full & write_bank);
  end

  // ISSUED POINTER
  // One past the last write that has left the central station, whether it
  // went to its bank or into a slot.
  word_index_t issued_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      issued_ptr <= '0;
    else if (write_valid)
      issued_ptr <= write_word + 22'd1;
  end

  // OLDEST SLOTTED WORD
  // Writes come in word order and a slot empties before its bank's next
  // write, so the slotted words lie among the 16 below issued_ptr, one per
  // bank. Banks from issued_ptr[3:0] upward hold the older stripe.
  logic [BANKS-1:0] newer_stripe;
  logic [BANKS-1:0] older_slots;
  logic [BANKS-1:0] oldest_slots;
  logic [3:0]       oldest_bank;
  logic [17:0]      oldest_stripe;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      newer_stripe[bank] = 4'(bank) < issued_ptr[3:0];
  end

  assign older_slots = slot_full & ~newer_stripe;
  assign oldest_slots = (older_slots != '0) ? older_slots : slot_full;

  always_comb begin
    oldest_bank = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--)
      if (oldest_slots[bank])
        oldest_bank = 4'(bank);
  end

  assign oldest_stripe = (older_slots != '0) ? issued_ptr[21:4] - 18'd1 : issued_ptr[21:4];

  // COMMITTED POINTER
  // issued_ptr counts a word while it is at its bank input station. The SRAM
  // holds it from the next cycle, which is when committed_ptr shows it.
  word_index_t committed_next;
  word_index_t committed_step;

  assign committed_next = (slot_full != '0) ? {oldest_stripe, oldest_bank} : issued_ptr;
  assign committed_step = committed_next - committed_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      committed_ptr <= '0;
    else
      committed_ptr <= committed_next;
  end

  // LANE REGISTERS
  logic [2:0]       lane_valid_next;
  logic [2:0][31:0] lane_data_next;
  logic [2:0]       lane_valid;
  logic [2:0][31:0] lane_data;

  always_comb begin
    lane_valid_next = '0;
    lane_data_next = '0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      lane_valid_next = lane_valid_next | return_valid[cluster];
      lane_data_next = lane_data_next | return_data[cluster];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_valid <= '0;
    else
      lane_valid <= lane_valid_next;
  end

  always_ff @(posedge clk) begin
    lane_data <= lane_data_next;
  end

  assign ra_data_valid = lane_valid[0];
  assign ra_data = lane_data[0];
  assign rb_data_valid = lane_valid[1];
  assign rb_data = lane_data[1];
  assign rd_data_valid = lane_valid[2];
  assign rd_data = lane_data[2];

  // ASSERTIONS
  replay_lanes_apart: assert property (@(posedge clk) disable iff (!rst_n)
    (request_bank[0] & request_bank[1]) == '0);

  drain_off_busy_banks: assert property (@(posedge clk) disable iff (!rst_n)
    (request_bank[2] & bank_busy) == '0);

  committed_monotonic: assert property (@(posedge clk) disable iff (!rst_n)
    !committed_step[21]);

endmodule
