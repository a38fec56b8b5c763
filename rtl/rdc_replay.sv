// Replay of the buffered gap and field through the phase interpolator and gain stage.
module rdc_replay
  import rdc_pkg::*;
  import rdc_coef_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      replay_go,
  input  logic [10:0]               n_gap,
  input  sample_index_t             s0,
  input  sample_index_t             field_start,
  input  logic [23:0]               phi_snap,
  input  logic [19:0]               freq,
  input  logic [15:0]               gain,
  input  logic [39:0]               acc_gap,
  input  logic [39:0]               acc_field,
  output logic                      ra_valid,
  output logic [11:0]               ra_addr,
  output logic                      rb_valid,
  output logic [11:0]               rb_addr,
  input  logic                      ra_data_valid,
  input  logic [31:0]               ra_data,
  input  logic                      rb_data_valid,
  input  logic [31:0]               rb_data,
  output logic [1:0]                map_re,
  output logic [13:0]               map_raddr,
  input  logic [127:0]              map_rdata,
  output logic                      beat_valid,
  output logic                      beat_field,
  output logic [8*REPLAY_WIDTH-1:0] beat_y,
  output logic [REPLAY_WIDTH-1:0]   beat_erased,
  output logic                      mon_a_valid,
  output logic [31:0]               mon_a_word,
  output logic [3:0]                mon_a_flags,
  output logic                      mon_b_valid,
  output logic [31:0]               mon_b_word,
  output logic [3:0]                mon_b_flags
);

  localparam int W = REPLAY_WIDTH;
  localparam int TAPS = W + 3;
  // The taps of every beat stay inside the 14-word window while the integer
  // phase stays within -17 to +19 samples of P0. 2000 ppm over the longest
  // gap and its field moves it by 17 at most.
  localparam int WINDOW_WORDS = 14;
  localparam int LOOKAHEAD = 7;                  // samples of early fill, below 8
  localparam int FIELD_REACH = (FIELD_LEN + 15) / 4;  // last committed word above the field start

  // START VALUES
  logic [9:1]    go_delay;
  sample_index_t s0_start;
  sample_index_t field_start_word;
  logic [10:0]   gap_beats;
  logic [23:0]   phi_start;
  logic [15:0]   gain_start;
  logic [31:0]   acc_gap_start;
  logic [29:0]   acc_field_start;
  logic [29:0]   beat_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_delay <= '0;
    end else begin
      go_delay <= {go_delay[8:1], replay_go};
    end
  end

  always_ff @(posedge clk) begin
    if (replay_go) begin
      s0_start <= s0;
      field_start_word <= field_start;
      gap_beats <= n_gap;
      phi_start <= phi_snap;
      gain_start <= gain;
      acc_gap_start <= acc_gap[31:0];
      acc_field_start <= acc_field[29:0];
      beat_step <= 30'($signed(freq)) * 30'(W);
    end
  end

  // FIRST WORD
  // The window is aligned to the first word that beat 0 reads. The tap offset
  // of every later beat follows from its integer phase relative to P0.
  logic [23:0] first_phase;
  logic [13:0] field_span;
  logic [3:0]  field_step;
  logic [23:0] first_sample;
  logic [21:0] first_word;
  logic [5:0]  offset_base;
  logic [21:0] reach_words;

  assign first_sample = s0_start + {{16{first_phase[23]}}, first_phase[23:16]} - 24'd1;
  assign field_span = 14'(field_start_word - s0_start);
  assign reach_words = field_start_word[23:2] + 22'(FIELD_REACH) - first_word;

  always_ff @(posedge clk) begin
    if (go_delay[1]) begin
      first_phase <= phi_start + acc_gap_start[31:8];
      field_step <= 4'(field_span - 14'(W) * (14'(gap_beats) - 14'd1));
    end
    if (go_delay[2]) begin
      first_word <= first_sample[23:2];
      offset_base <= 6'(first_sample[1:0]) - first_phase[21:16] + 6'(4 * WINDOW_WORDS - 32 - LOOKAHEAD);
    end
  end

  // BEAT PLAN
  // Beat b is planned 7 cycles before its taps are selected. A lane pair is
  // requested for it when its base, plus LOOKAHEAD, crosses into a new group
  // of 8 samples, and plan_position keeps that sum modulo 8.
  logic        plan_valid;
  logic        plan_start;
  logic        plan_field;
  logic        plan_first_field;
  logic [2:0]  plan_position;
  logic [10:0] gap_left;
  logic [3:0]  field_index;
  logic        plan_last;
  logic        next_valid;
  logic        next_field;
  logic        next_first_field;
  logic [3:0]  next_increment;
  logic [3:0]  next_position;
  logic        next_want;

  assign plan_last = plan_field & (field_index == 4'(FIELD_BEATS - 1));

  always_comb begin
    next_valid = plan_valid & ~plan_last;
    next_field = plan_field | (gap_left == 11'd1);
    next_first_field = ~plan_field & (gap_left == 11'd1);
    next_increment = next_first_field ? field_step : 4'(W);
    next_position = {1'b0, plan_position} + next_increment;
    next_want = next_valid & next_position[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || replay_go) begin
      plan_valid <= 1'b0;
    end else if (go_delay[9]) begin
      plan_valid <= 1'b1;
    end else begin
      plan_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go_delay[9]) begin
      plan_start <= 1'b1;
      plan_field <= gap_beats == 11'd0;
      plan_first_field <= gap_beats == 11'd0;
      plan_position <= 3'(LOOKAHEAD);
      gap_left <= gap_beats;
      field_index <= '0;
    end else begin
      plan_start <= 1'b0;
      plan_field <= next_field;
      plan_first_field <= next_first_field;
      plan_position <= next_position[2:0];
      if (!plan_field) begin
        gap_left <= gap_left - 11'd1;
      end
      if (plan_field) begin
        field_index <= field_index + 4'd1;
      end
    end
  end

  // LANE REQUESTS
  // Four pairs are always requested from replay_go+7, then one pair for each
  // planned crossing. Requests stop at the word holding field sample
  // FIELD_LEN+15, the last one known to be committed, but the window still
  // shifts in those slots so that its alignment holds. This serves P up to
  // +14 at the last field beat. When that word falls to lane A, lane B stays
  // idle in the last pair.
  logic        slot_next;
  logic        issue_next;
  logic        issue_high;
  logic        slot;
  logic [11:0] request_word;
  logic [11:0] pairs_left;
  logic        last_pair_low;                    // last pair reads lane A alone

  assign slot_next = (|go_delay[9:6]) | next_want;
  assign issue_next = slot_next & (pairs_left != 12'd0);
  assign issue_high = issue_next & ~(last_pair_low & (pairs_left == 12'd1));

  always_ff @(posedge clk) begin
    if (!rst_n || replay_go) begin
      slot <= 1'b0;
      ra_valid <= 1'b0;
      rb_valid <= 1'b0;
    end else begin
      slot <= slot_next;
      ra_valid <= issue_next;
      rb_valid <= issue_high;
    end
  end

  always_ff @(posedge clk) begin
    if (go_delay[3]) begin
      request_word <= first_word[11:0];
      pairs_left <= 12'(reach_words >> 1) + 12'd1;
      last_pair_low <= ~reach_words[0];
    end else if (issue_next) begin
      request_word <= request_word + 12'd2;
      pairs_left <= pairs_left - 12'd1;
    end
    if (issue_next) begin
      ra_addr <= request_word;
      rb_addr <= request_word + 12'd1;
    end
  end

  // ERASURE FLAGS
  // The map is read 4 cycles after the request, so that the flags are
  // registered in the cycle in which the lanes return the words. The copy of
  // the lane B word is not read when lane B is idle, because that word may
  // still be written.
  logic [3:1]  lookup_valid;
  logic [3:1]  lookup_high;
  logic [11:0] lookup_word [1:3];
  logic [11:0] lookup_next;
  logic [11:0] map_word;
  logic [11:0] flag_word;
  logic [11:0] flag_next;
  logic [3:0]  flags_a;
  logic [3:0]  flags_b;

  always_ff @(posedge clk) begin
    if (!rst_n || replay_go) begin
      lookup_valid <= '0;
      lookup_high <= '0;
      map_re <= '0;
    end else begin
      lookup_valid <= {lookup_valid[2:1], ra_valid};
      lookup_high <= {lookup_high[2:1], rb_valid};
      map_re[0] <= (lookup_valid[3] & ~lookup_word[3][4]) | (lookup_high[3] & ~lookup_next[4]);
      map_re[1] <= (lookup_valid[3] & lookup_word[3][4]) | (lookup_high[3] & lookup_next[4]);
    end
  end

  assign lookup_next = lookup_word[3] + 12'd1;
  assign flag_next = flag_word + 12'd1;

  always_ff @(posedge clk) begin
    lookup_word[1] <= ra_addr;
    lookup_word[2] <= lookup_word[1];
    lookup_word[3] <= lookup_word[2];
    map_raddr[6:0] <= lookup_word[3][4] ? lookup_next[11:5] : lookup_word[3][11:5];
    map_raddr[13:7] <= lookup_word[3][4] ? lookup_word[3][11:5] : lookup_next[11:5];
    map_word <= lookup_word[3];
    flag_word <= map_word;
    flags_a <= map_rdata[{flag_word[4:0], 2'b00} +: 4];
    flags_b <= map_rdata[{flag_next[4:0], 2'b00} +: 4];
  end

  assign mon_a_valid = ra_data_valid;
  assign mon_a_word = ra_data;
  assign mon_a_flags = flags_a;
  assign mon_b_valid = rb_data_valid;
  assign mon_b_word = rb_data;
  assign mon_b_flags = flags_b;

  // WINDOW
  logic [6:1] slot_delay;

  always_ff @(posedge clk) begin
    if (!rst_n || replay_go) begin
      slot_delay <= '0;
    end else begin
      slot_delay <= {slot_delay[5:1], slot};
    end
  end

  logic [5:0]        select_offset;
  logic [8*TAPS-1:0] taps;
  logic [TAPS-1:0]   tap_erased;

  rdc_replay_window #(
    .WORDS (WINDOW_WORDS),
    .TAPS  (TAPS)
  ) u_window (
    .clk        (clk),
    .shift      (slot_delay[6]),
    .low_word   (ra_data),
    .low_flags  (flags_a),
    .high_word  (rb_data),
    .high_flags (flags_b),
    .offset     (select_offset),
    .taps       (taps),
    .tap_erased (tap_erased)
  );

  // PHASE PIPELINE
  // Plan tokens wait 4 cycles, then the accumulator, the phase add and the
  // tap offset take one cycle each.
  typedef struct packed {
    logic       start;
    logic       field;
    logic       first_field;
    logic [2:0] position;
  } beat_plan_t;

  beat_plan_t  plan;
  logic [4:1]  wait_valid;
  beat_plan_t  wait_plan [1:4];
  logic        acc_valid;
  beat_plan_t  acc_plan;
  logic        phase_valid;
  beat_plan_t  phase_plan;
  logic [29:0] acc;
  logic [21:0] phase_sum;
  logic [11:0] phase;
  logic [5:0]  select_phase;
  logic        select_valid;
  logic        select_field;

  assign plan = {plan_start, plan_field, plan_first_field, plan_position};
  assign phase_sum = phi_start[21:0] + acc[29:8];

  always_ff @(posedge clk) begin
    if (!rst_n || replay_go) begin
      wait_valid <= '0;
      acc_valid <= 1'b0;
      phase_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      wait_valid <= {wait_valid[3:1], plan_valid};
      acc_valid <= wait_valid[4];
      phase_valid <= acc_valid;
      select_valid <= phase_valid;
    end
  end

  always_ff @(posedge clk) begin
    wait_plan[1] <= plan;
    for (int i = 2; i <= 4; i++) begin
      wait_plan[i] <= wait_plan[i-1];
    end
    acc_plan <= wait_plan[4];
    phase_plan <= acc_plan;
    if (wait_plan[4].first_field) begin
      acc <= acc_field_start;
    end else if (wait_plan[4].start) begin
      acc <= acc_gap_start[29:0];
    end else begin
      acc <= acc + beat_step;
    end
    phase <= phase_sum[21:10];
    select_offset <= 6'(phase_plan.position) + phase[11:6] + offset_base;
    select_phase <= phase[5:0];
    select_field <= phase_plan.field;
  end

  // COEFFICIENTS
  // One register per tap feeds that tap's multiplier in every lane, W loads
  // in all.
  logic [35:0] coefficients;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      coefficients[9*k +: 9] <= coefficient(select_phase, 2'(k));
    end
  end

  // LANES
  logic [8*W-1:0] lane_y;
  logic [W-1:0]   lane_erased;

  for (genvar n = 0; n < W; n++) begin : g_lane
    rdc_replay_lane u_lane (
      .clk          (clk),
      .taps         (taps[8*n +: 32]),
      .tap_erased   (tap_erased[n +: 4]),
      .coefficients (coefficients),
      .gain         (gain_start),
      .y            (lane_y[8*n +: 8]),
      .erased       (lane_erased[n])
    );
  end

  assign beat_y = lane_y;
  assign beat_erased = lane_erased;

  // BEAT VALID
  // The taps and the four lane stages make five cycles after the tap offset.
  logic [4:0] output_valid;
  logic [4:0] output_field;

  always_ff @(posedge clk) begin
    if (!rst_n || replay_go) begin
      output_valid <= '0;
    end else begin
      output_valid <= {output_valid[3:0], select_valid};
    end
  end

  always_ff @(posedge clk) begin
    output_field <= {output_field[3:0], select_field};
  end

  assign beat_valid = output_valid[4];
  assign beat_field = output_field[4];

endmodule
