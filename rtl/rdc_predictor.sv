// Snapshot choice and phase prediction for one recovery.
module rdc_predictor
  import rdc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rec_start,
  input  sample_index_t rec_g0,
  input  sample_index_t rec_field_start,
  input  logic [63:0]   snap_written,
  input  logic [63:0]   snap_clean,
  output logic          snap_re,
  output logic [5:0]    snap_raddr,
  input  logic [63:0]   snap_rdata,
  output logic          pred_valid,
  output logic          pred_found,
  output sample_index_t n_snap,
  output logic [23:0]   phi_snap,
  output logic [19:0]   freq,
  output logic [15:0]   gain,
  output logic [39:0]   acc_gap,
  output logic [39:0]   acc_field
);

  // Highest set bit as a balanced tree of 2:1 choices; bit 6 says one was found.
  function automatic logic [6:0] highest_set(input logic [63:0] bits);
    logic       any [64];
    logic [5:0] index [64];
    for (int i = 0; i < 64; i++) begin
      any[i] = bits[i];
      index[i] = 6'(i);
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        index[i] = any[2*i+1] ? index[2*i+1] : index[2*i];
        any[i] = any[2*i+1] | any[2*i];
      end
    end
    return {any[0], index[0]};
  endfunction

  // SNAPSHOT SEARCH
  // The search runs in the rec_start cycle and addresses the snapshot memory
  // directly, so that the state is registered one cycle later.
  logic [5:0]  newest_entry;
  logic [63:0] candidates;
  logic [63:0] not_newer;
  logic [6:0]  below_search;
  logic [6:0]  any_search;
  logic [5:0]  chosen_entry;

  assign newest_entry = rec_g0[13:8];
  assign candidates = snap_written & snap_clean;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      not_newer[i] = candidates[i] & (6'(i) <= newest_entry);
    end
  end

  assign below_search = highest_set(not_newer);
  assign any_search = highest_set(candidates);
  assign chosen_entry = below_search[6] ? below_search[5:0] : any_search[5:0];

  assign snap_re = rec_start;
  assign snap_raddr = chosen_entry;

  // REQUEST CAPTURE
  logic        read_pending;
  logic        found;
  logic [5:0]  steps_back;
  logic [15:0] block_index;
  logic [5:0]  s0_word_in_block;
  logic [15:0] field_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rec_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_start) begin
      found <= any_search[6];
      steps_back <= newest_entry - chosen_entry;
      block_index <= rec_g0[23:8];
      s0_word_in_block <= rec_g0[7:2];
      field_offset <= 16'(rec_field_start - {rec_g0[23:8], 8'd0});
    end
  end

  // PREDICTION
  logic [15:0] gap_distance;
  logic [15:0] field_distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
    end else if (rec_start) begin
      pred_valid <= 1'b0;
    end else if (read_pending) begin
      pred_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      pred_found <= found;
      n_snap <= {block_index - 16'(steps_back), 8'd0};
      phi_snap <= snap_rdata[23:0];
      freq <= snap_rdata[43:24];
      gain <= snap_rdata[59:44];
      gap_distance <= {2'b00, steps_back, s0_word_in_block, 2'b00};
      field_distance <= field_offset + {2'b00, steps_back, 8'd0};
    end
  end

  // ACCUMULATOR START VALUES
  // Both distances stay below 2^15 in any recovery that can succeed, so two
  // 20 x 8 products per distance give the full-precision result.
  // acc_gap and acc_field settle two cycles after pred_valid rises; only the
  // replay reads them, from replay_go on.
  logic signed [28:0] gap_low;
  logic signed [28:0] gap_high;
  logic signed [28:0] field_low;
  logic signed [28:0] field_high;

  always_ff @(posedge clk) begin
    gap_low <= $signed(freq) * $signed({1'b0, gap_distance[7:0]});
    gap_high <= $signed(freq) * $signed({1'b0, gap_distance[15:8]});
    field_low <= $signed(freq) * $signed({1'b0, field_distance[7:0]});
    field_high <= $signed(freq) * $signed({1'b0, field_distance[15:8]});
  end

  always_ff @(posedge clk) begin
    acc_gap <= 40'(gap_low) + (40'(gap_high) <<< 8);
    acc_field <= 40'(field_low) + (40'(field_high) <<< 8);
  end

endmodule
