module miter
  import rdc_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      replay_go,
  input logic [10:0]               n_gap,
  input sample_index_t             s0,
  input sample_index_t             field_start,
  input logic [23:0]               phi_snap,
  input logic [19:0]               freq,
  input logic [15:0]               gain,
  input logic [39:0]               acc_gap,
  input logic [39:0]               acc_field,
  input logic                      ra_data_valid,
  input logic [31:0]               ra_data,
  input logic                      rb_data_valid,
  input logic [31:0]               rb_data,
  input logic [127:0]              map_rdata
);

  localparam int W = REPLAY_WIDTH;

  logic            original_ra_valid, mutant_ra_valid;
  logic [11:0]     original_ra_addr, mutant_ra_addr;
  logic            original_rb_valid, mutant_rb_valid;
  logic [11:0]     original_rb_addr, mutant_rb_addr;
  logic [1:0]      original_map_re, mutant_map_re;
  logic [13:0]     original_map_raddr, mutant_map_raddr;
  logic            original_beat_valid, mutant_beat_valid;
  logic            original_beat_field, mutant_beat_field;
  logic [8*W-1:0]  original_beat_y, mutant_beat_y;
  logic [W-1:0]    original_beat_erased, mutant_beat_erased;
  logic            original_mon_a_valid, mutant_mon_a_valid;
  logic [31:0]     original_mon_a_word, mutant_mon_a_word;
  logic [3:0]      original_mon_a_flags, mutant_mon_a_flags;
  logic            original_mon_b_valid, mutant_mon_b_valid;
  logic [31:0]     original_mon_b_word, mutant_mon_b_word;
  logic [3:0]      original_mon_b_flags, mutant_mon_b_flags;

  rdc_replay original (
    .clk, .rst_n, .replay_go, .n_gap, .s0, .field_start, .phi_snap, .freq, .gain, .acc_gap, .acc_field,
    .ra_valid (original_ra_valid), .ra_addr (original_ra_addr),
    .rb_valid (original_rb_valid), .rb_addr (original_rb_addr),
    .ra_data_valid, .ra_data, .rb_data_valid, .rb_data,
    .map_re (original_map_re), .map_raddr (original_map_raddr), .map_rdata,
    .beat_valid (original_beat_valid), .beat_field (original_beat_field),
    .beat_y (original_beat_y), .beat_erased (original_beat_erased),
    .mon_a_valid (original_mon_a_valid), .mon_a_word (original_mon_a_word), .mon_a_flags (original_mon_a_flags),
    .mon_b_valid (original_mon_b_valid), .mon_b_word (original_mon_b_word), .mon_b_flags (original_mon_b_flags)
  );

  rdc_replay_mutant mutant (
    .clk, .rst_n, .replay_go, .n_gap, .s0, .field_start, .phi_snap, .freq, .gain, .acc_gap, .acc_field,
    .ra_valid (mutant_ra_valid), .ra_addr (mutant_ra_addr),
    .rb_valid (mutant_rb_valid), .rb_addr (mutant_rb_addr),
    .ra_data_valid, .ra_data, .rb_data_valid, .rb_data,
    .map_re (mutant_map_re), .map_raddr (mutant_map_raddr), .map_rdata,
    .beat_valid (mutant_beat_valid), .beat_field (mutant_beat_field),
    .beat_y (mutant_beat_y), .beat_erased (mutant_beat_erased),
    .mon_a_valid (mutant_mon_a_valid), .mon_a_word (mutant_mon_a_word), .mon_a_flags (mutant_mon_a_flags),
    .mon_b_valid (mutant_mon_b_valid), .mon_b_word (mutant_mon_b_word), .mon_b_flags (mutant_mon_b_flags)
  );

  // FIRST CYCLE IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  start_in_reset: assume property (@(posedge clk) started || !rst_n);

  // LEMMA
  // From replay_go to the next reset both copies hold the same phi_start,
  // which is the snapshot's phase.
  logic go_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      go_seen <= 1'b0;
    else if (replay_go)
      go_seen <= 1'b1;
  end

  snapshot_lemma: assert property (@(posedge clk)
    !started || !go_seen || !rst_n || original.phi_start == phi_snap);

  phase_lemma: assert property (@(posedge clk)
    !started || !go_seen || original.phi_start == mutant.phi_start);

  // OUTPUTS
  // Requests, monitor words and beat flags are compared wherever they are
  // valid. The beat samples are left to the structure check in formal.mk.
  valid_match: assert property (@(posedge clk)
    {original_ra_valid, original_rb_valid, original_map_re, original_beat_valid,
     original_mon_a_valid, original_mon_b_valid}
    == {mutant_ra_valid, mutant_rb_valid, mutant_map_re, mutant_beat_valid,
        mutant_mon_a_valid, mutant_mon_b_valid});

  request_match: assert property (@(posedge clk)
    (!original_ra_valid || original_ra_addr == mutant_ra_addr)
    && (!original_rb_valid || original_rb_addr == mutant_rb_addr)
    && (!original_map_re[0] || original_map_raddr[6:0] == mutant_map_raddr[6:0])
    && (!original_map_re[1] || original_map_raddr[13:7] == mutant_map_raddr[13:7]));

  monitor_match: assert property (@(posedge clk)
    (!original_mon_a_valid || {original_mon_a_word, original_mon_a_flags} == {mutant_mon_a_word, mutant_mon_a_flags})
    && (!original_mon_b_valid || {original_mon_b_word, original_mon_b_flags} == {mutant_mon_b_word, mutant_mon_b_flags})
    && (!original_beat_valid || original_beat_field == mutant_beat_field));

endmodule
