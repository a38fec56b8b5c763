module drain_unit
  import rdc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mode_enable,
  input  word_index_t      committed_ptr,
  input  logic             wr_valid,
  input  word_index_t      wr_word,
  input  logic [1:0]       monitor,
  input  logic [BANKS-1:0] bank_busy,
  output logic             rd_valid,
  output logic [11:0]      rd_addr,
  input  logic             rd_data_valid,
  input  logic [31:0]      rd_data,
  output logic [1:0]       map_re,
  output logic [6:0]       map_raddr,
  input  logic [127:0]     map_rdata,
  input  logic             mon_a_valid,
  input  logic [31:0]      mon_a_word,
  input  logic [3:0]       mon_a_flags,
  input  logic             mon_b_valid,
  input  logic [31:0]      mon_b_word,
  input  logic [3:0]       mon_b_flags,
  input  logic             beat_valid,
  input  logic [31:0]      beat_y,
  input  logic [3:0]       beat_erased,
  output logic             dr_valid,
  input  logic             dr_ready,
  output logic [31:0]      dr_sample,
  output logic [3:0]       dr_erasure,
  output logic             overrun_set,
  output logic             drop_pulse,
  output logic             drain_pending
);

  // CLOCK GATE
  // The gate's latch takes the enable while clk is low. Every term of the
  // enable comes from a register on the rising edge, so a register on the
  // falling edge holds the same value as the latch.
  logic enable_held;
  logic clk_drain;

  always_ff @(negedge clk) enable_held <= drain_pending | mode_enable | ~rst_n;

  assign clk_drain = clk & enable_held;

  rdc_drain u_drain (
    .clk (clk_drain), .rst_n, .committed_ptr, .wr_valid, .wr_word, .monitor, .bank_busy,
    .rd_valid, .rd_addr, .rd_data_valid, .rd_data, .map_re, .map_raddr, .map_rdata,
    .mon_a_valid, .mon_a_word, .mon_a_flags, .mon_b_valid, .mon_b_word, .mon_b_flags,
    .beat_valid, .beat_y, .beat_erased, .dr_valid, .dr_ready, .dr_sample, .dr_erasure,
    .overrun_set, .drop_pulse, .drain_pending
  );

endmodule

module miter
  import rdc_pkg::*;
(
  input logic             rst_n_next,
  input word_index_t      committed_ptr_next,
  input logic             wr_valid_next,
  input word_index_t      wr_word_next,
  input logic [1:0]       monitor_next,
  input logic [BANKS-1:0] bank_busy_next,
  input logic             rd_data_valid_next,
  input logic [31:0]      rd_data_next,
  input logic [127:0]     map_rdata_next,
  input logic             mon_a_valid_next,
  input logic [31:0]      mon_a_word_next,
  input logic [3:0]       mon_a_flags_next,
  input logic             mon_b_valid_next,
  input logic [31:0]      mon_b_word_next,
  input logic [3:0]       mon_b_flags_next,
  input logic             beat_valid_next,
  input logic [31:0]      beat_y_next,
  input logic [3:0]       beat_erased_next,
  input logic             dr_ready_next
);

  // CLOCK
  logic clk;

  clock_source u_clock (.clk);

  // INPUT REGISTERS
  // Every input of the drain comes from a register on the rising edge of
  // clk. The block starts with the core reset held for four cycles, because
  // the gate's latch only opens for the reset after a falling edge.
  logic [1:0]       reset_count = '0;
  logic             rst_n = 1'b0;
  word_index_t      committed_ptr;
  logic             wr_valid;
  word_index_t      wr_word;
  logic [1:0]       monitor;
  logic [BANKS-1:0] bank_busy;
  logic             rd_data_valid;
  logic [31:0]      rd_data;
  logic [127:0]     map_rdata;
  logic             mon_a_valid;
  logic [31:0]      mon_a_word;
  logic [3:0]       mon_a_flags;
  logic             mon_b_valid;
  logic [31:0]      mon_b_word;
  logic [3:0]       mon_b_flags;
  logic             beat_valid;
  logic [31:0]      beat_y;
  logic [3:0]       beat_erased;
  logic             dr_ready;

  always_ff @(posedge clk) begin
    if (reset_count != 2'd3)
      reset_count <= reset_count + 2'd1;
    rst_n <= rst_n_next && reset_count == 2'd3;
    committed_ptr <= committed_ptr_next;
    wr_valid <= wr_valid_next;
    wr_word <= wr_word_next;
    monitor <= monitor_next;
    bank_busy <= bank_busy_next;
    rd_data_valid <= rd_data_valid_next;
    rd_data <= rd_data_next;
    map_rdata <= map_rdata_next;
    mon_a_valid <= mon_a_valid_next;
    mon_a_word <= mon_a_word_next;
    mon_a_flags <= mon_a_flags_next;
    mon_b_valid <= mon_b_valid_next;
    mon_b_word <= mon_b_word_next;
    mon_b_flags <= mon_b_flags_next;
    beat_valid <= beat_valid_next;
    beat_y <= beat_y_next;
    beat_erased <= beat_erased_next;
    dr_ready <= dr_ready_next;
  end

  // GATE ENABLES
  // The mode term of drain_enable in rdc.sv, as it is and with the mutant's
  // edit. The rest of the enable is formed in drain_unit.
  logic original_mode_enable;
  logic mutant_mode_enable;

  assign original_mode_enable = monitor != 2'd0;
  assign mutant_mode_enable = {monitor[1], ~monitor[0]} != 2'd0;

  logic             original_rd_valid, mutant_rd_valid;
  logic [11:0]      original_rd_addr, mutant_rd_addr;
  logic [1:0]       original_map_re, mutant_map_re;
  logic [6:0]       original_map_raddr, mutant_map_raddr;
  logic             original_dr_valid, mutant_dr_valid;
  logic [31:0]      original_dr_sample, mutant_dr_sample;
  logic [3:0]       original_dr_erasure, mutant_dr_erasure;
  logic             original_overrun_set, mutant_overrun_set;
  logic             original_drop_pulse, mutant_drop_pulse;
  logic             original_drain_pending, mutant_drain_pending;

  drain_unit original (
    .clk, .rst_n, .mode_enable (original_mode_enable), .committed_ptr, .wr_valid, .wr_word, .monitor,
    .bank_busy, .rd_valid (original_rd_valid), .rd_addr (original_rd_addr), .rd_data_valid, .rd_data,
    .map_re (original_map_re), .map_raddr (original_map_raddr), .map_rdata,
    .mon_a_valid, .mon_a_word, .mon_a_flags, .mon_b_valid, .mon_b_word, .mon_b_flags,
    .beat_valid, .beat_y, .beat_erased, .dr_valid (original_dr_valid), .dr_ready,
    .dr_sample (original_dr_sample), .dr_erasure (original_dr_erasure),
    .overrun_set (original_overrun_set), .drop_pulse (original_drop_pulse),
    .drain_pending (original_drain_pending)
  );

  drain_unit mutant (
    .clk, .rst_n, .mode_enable (mutant_mode_enable), .committed_ptr, .wr_valid, .wr_word, .monitor,
    .bank_busy, .rd_valid (mutant_rd_valid), .rd_addr (mutant_rd_addr), .rd_data_valid, .rd_data,
    .map_re (mutant_map_re), .map_raddr (mutant_map_raddr), .map_rdata,
    .mon_a_valid, .mon_a_word, .mon_a_flags, .mon_b_valid, .mon_b_word, .mon_b_flags,
    .beat_valid, .beat_y, .beat_erased, .dr_valid (mutant_dr_valid), .dr_ready,
    .dr_sample (mutant_dr_sample), .dr_erasure (mutant_dr_erasure),
    .overrun_set (mutant_overrun_set), .drop_pulse (mutant_drop_pulse),
    .drain_pending (mutant_drain_pending)
  );

  // READS IN FLIGHT
  // request_age[i] is set when the drain made a request i + 1 cycles ago.
  // The crossbar's pipeline is reset with the core.
  logic [5:0] request_age = '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_age <= '0;
    else
      request_age <= {request_age[4:0], original_rd_valid};
  end

  // CROSSBAR ASSUMPTIONS
  // Checked in every step, not only at the clock edge, because the shared
  // queue entries are compared in every step. Each input here changes only
  // on the rising edge.
  // Interface specification, Drain assumptions used by proofs, first item
  // (Read path and latency): the read data returns exactly 6 cycles after
  // its request.
  always_comb read_latency: assume (rd_data_valid == request_age[5]);

  // Interface specification, Drain assumptions used by proofs, second item
  // (Read path and latency, Drain): the word that ingest presents is fewer
  // than 4,080 words above the committed pointer.
  always_comb write_distance: assume (
    !wr_valid || word_index_t'(wr_word - committed_ptr) < word_index_t'(BANKS * 256 - OVERRUN_GUARD));

  // Interface specification, Drain assumptions used by proofs, third item
  // (Drain, Monitor, and Defects and recovery, Replay start): in mode 1 a
  // lane A word reaches the drain only while it has committed unread words.
  always_comb lane_word_unread: assume (
    !(monitor == 2'd1 && mon_a_valid) || original.u_drain.read_ptr != committed_ptr);

  // LEMMAS
  // Both copies hold the same control state. reserved counts the queued
  // words and the reads in flight, so a returning read always finds both
  // gates open.
  logic [3:0] in_flight;

  always_comb begin
    in_flight = '0;
    for (int i = 0; i < 6; i++)
      in_flight = in_flight + 4'(request_age[i]);
  end

  reserved_lemma: assert property (@(posedge clk)
    !rst_n
    || (original.u_drain.u_queue.count <= 4'd8
        && 5'(original.u_drain.reserved) == 5'(original.u_drain.u_queue.count) + 5'(in_flight)));

  control_lemma: assert property (@(posedge clk)
    {original.u_drain.read_ptr, original.u_drain.reserved, original.u_drain.drop_pulse,
     original.u_drain.u_queue.head, original.u_drain.u_queue.tail, original.u_drain.u_queue.count,
     original.u_drain.u_queue.out_valid, original.u_drain.u_queue.showing_head}
    == {mutant.u_drain.read_ptr, mutant.u_drain.reserved, mutant.u_drain.drop_pulse,
        mutant.u_drain.u_queue.head, mutant.u_drain.u_queue.tail, mutant.u_drain.u_queue.count,
        mutant.u_drain.u_queue.out_valid, mutant.u_drain.u_queue.showing_head});

  // The queue entries are shared between the copies. A word is pushed only
  // while both gates are open, so in a cycle in which only one copy is
  // clocked no entry of either copy changes.
  push_gates_lemma: assert property (@(posedge clk)
    !rd_data_valid || (original.enable_held && mutant.enable_held));

  flag_select_lemma: assert property (@(posedge clk)
    !request_age[0]
    || {original.u_drain.flag_copy, original.u_drain.flag_slot}
       == {mutant.u_drain.flag_copy, mutant.u_drain.flag_slot});

  // OUTPUTS
  // dr_sample and dr_erasure are specified only while dr_valid is high.
  outputs_match: assert property (@(posedge clk)
    {original_rd_valid, original_rd_addr, original_map_re, original_map_raddr, original_dr_valid,
     original_overrun_set, original_drop_pulse, original_drain_pending}
    == {mutant_rd_valid, mutant_rd_addr, mutant_map_re, mutant_map_raddr, mutant_dr_valid,
        mutant_overrun_set, mutant_drop_pulse, mutant_drain_pending});

  word_match: assert property (@(posedge clk)
    !original_dr_valid
    || {original_dr_sample, original_dr_erasure} == {mutant_dr_sample, mutant_dr_erasure});

endmodule
