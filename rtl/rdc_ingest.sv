// Ingest: erasure marking, buffer writes, loop snapshots and defect tracking.
module rdc_ingest
  import rdc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          eq_valid,
  input  logic [31:0]   eq_sample,
  input  logic          eq_ta,
  input  logic          ls_in_valid,
  input  logic [59:0]   ls_in_state,
  input  logic          fmt_relock_req,
  input  logic          fmt_abort,

  input  logic          amp_enable,
  input  logic [10:0]   amp_thresh,
  input  logic          rec_end,

  output logic          wr_valid,
  output word_index_t   wr_word,
  output logic [31:0]   wr_data,
  output logic          map_we,
  output logic          map_sel,
  output logic [6:0]    map_waddr,
  output logic [63:0]   map_wdata,
  output logic [63:0]   map_wmask,

  output logic          snap_we,
  output logic [5:0]    snap_waddr,
  output logic [63:0]   snap_wdata,
  output logic [63:0]   snap_written,
  output logic [63:0]   snap_clean,

  output sample_index_t sample_count,
  output logic          defect_open,
  output logic          rec_active,
  output logic          rec_start,
  output logic          rec_defect_ok,
  output sample_index_t rec_g0,
  output sample_index_t rec_field_start,
  output logic          field_tick,
  output logic          abort_seen     // fmt_abort, registered on the ungated clock
);

  localparam int EXPIRY_WORDS = GAP_MAX / 4;          // words from g0 to the drop
  localparam int TICK_WORDS = FIELD_LEN / 4 + 3;      // request word to the one holding sample FIELD_LEN+15

  // WORD COUNT AND LOOP STATE
  word_index_t word_count;
  logic [59:0] loop_state;                            // last ls_in_state with ls_in_valid

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      loop_state <= '0;
    end else begin
      if (eq_valid) begin
        word_count <= word_count + 1'b1;
      end
      if (ls_in_valid) begin
        loop_state <= ls_in_state;
      end
    end
  end

  assign sample_count = {word_count, 2'b00};

  // INPUT STAGE
  logic        in_valid;
  logic        in_request;
  logic [31:0] in_data;
  logic        in_ta;
  word_index_t in_word;
  logic [3:0]  amp_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_request <= 1'b0;
    end else begin
      in_valid <= eq_valid;
      in_request <= eq_valid & fmt_relock_req & ~fmt_abort;
    end
  end

  // The relock unit takes the abort from here, so that the port's first
  // register sits on the ungated clock with the other port registers.
  always_ff @(posedge clk) begin
    if (!rst_n)
      abort_seen <= 1'b0;
    else
      abort_seen <= fmt_abort;
  end

  always_ff @(posedge clk) begin
    in_data <= eq_sample;
    in_ta <= eq_ta;
    in_word <= word_count;
  end

  rdc_ingest_amplitude u_amplitude (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (eq_valid),
    .sample       (eq_sample),
    .thresh       (amp_thresh),
    .low          (amp_low)
  );

  // ERASURE STAGE
  logic        er_valid;
  logic        er_request;
  logic [31:0] er_data;
  logic [3:0]  er_flags;
  word_index_t er_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      er_valid <= 1'b0;
      er_request <= 1'b0;
    end else begin
      er_valid <= in_valid;
      er_request <= in_request & ~fmt_abort;
    end
  end

  always_ff @(posedge clk) begin
    er_data <= in_data;
    er_flags <= {4{in_ta}} | (amp_low & {4{amp_enable}});
    er_word <= in_word;
  end

  // DEFECT AND RECOVERY
  // The word in the erasure stage is judged against the state left by the
  // words before it, so a request sees the defect that its own word opens.
  logic        erased;
  logic [1:0]  first_erased;
  logic        defect_opens;
  logic        recovery_starts;
  logic        defect_expires;
  logic [10:0] defect_words;                           // words judged since the one holding g0
  logic [21:0] field_word;

  assign erased = |er_flags;

  always_comb begin
    first_erased = 2'd3;
    for (int i = 2; i >= 0; i--) begin
      if (er_flags[i]) begin
        first_erased = 2'(i);
      end
    end
  end

  assign defect_opens = er_valid & erased & ~defect_open & ~rec_active & ~fmt_abort;
  assign recovery_starts = er_valid & er_request & ~rec_active & ~fmt_abort;
  assign defect_expires = er_valid & defect_open & ~rec_active & ~recovery_starts
                          & (defect_words == 11'(EXPIRY_WORDS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defect_open <= 1'b0;
      defect_words <= '0;
      rec_g0 <= '0;
    end else if (defect_opens) begin
      defect_open <= 1'b1;
      defect_words <= '0;
      rec_g0 <= {er_word, first_erased};
    end else begin
      if (fmt_abort | rec_end | defect_expires) begin
        defect_open <= 1'b0;
      end
      if (er_valid & defect_open) begin
        defect_words <= defect_words + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_active <= 1'b0;
      rec_start <= 1'b0;
      rec_defect_ok <= 1'b0;
      field_word <= '0;
    end else begin
      rec_start <= recovery_starts;
      if (recovery_starts) begin
        rec_active <= 1'b1;
        rec_defect_ok <= defect_open | defect_opens;
        field_word <= er_word;
      end else if (rec_end) begin
        rec_active <= 1'b0;
      end
    end
  end

  assign rec_field_start = {field_word, 2'b00};

  // FIELD TICK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_tick <= 1'b0;
    end else begin
      field_tick <= rec_active & eq_valid & (word_count == field_word + 22'(TICK_WORDS));
    end
  end

  // SNAPSHOTS
  // A window of 256 samples is tainted by an erased sample, by an open defect
  // or by a running recovery when one of its words is judged. The snapshot
  // is written from the input stage, a cycle before its word is judged, so
  // that the predictor can read it in the cycle of a request made by that
  // word. Its window ends with the word in the erasure stage, if any.
  logic word_taint;
  logic window_taint;
  logic window_clean;

  assign word_taint = erased | defect_open | rec_active | recovery_starts;
  assign window_clean = ~(window_taint | (er_valid & word_taint));

  // The first window after reset holds samples from before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_taint <= 1'b1;
    end else if (er_valid) begin
      if (er_word[5:0] == 6'd0) begin
        window_taint <= word_taint;
      end else begin
        window_taint <= window_taint | word_taint;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_we <= 1'b0;
    end else begin
      snap_we <= in_valid & (in_word[5:0] == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    snap_waddr <= in_word[11:6];
    snap_wdata <= {3'b000, window_clean, loop_state};
  end

  // The end of a recovery makes every older snapshot unclean, because the
  // loop state that the recovery restores replaces the one they hold. An
  // entry written in that cycle has the recovery in its window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_written <= '0;
      snap_clean <= '0;
    end else begin
      if (rec_active && rec_end) begin
        snap_clean <= '0;
      end
      if (snap_we) begin
        snap_written[snap_waddr] <= 1'b1;
        snap_clean[snap_waddr] <= snap_wdata[60];
      end
    end
  end

  // WRITE STAGE
  logic [3:0] wr_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= er_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_word <= er_word;
    wr_data <= er_data;
    wr_flags <= er_flags;
  end

  // Each word writes only its own four flags, so a partly filled map row is
  // complete for every word already written.
  assign map_we = wr_valid;
  assign map_sel = wr_word[4];
  assign map_waddr = wr_word[11:5];
  assign map_wdata = {16{wr_flags}};
  assign map_wmask = 64'hF << {wr_word[3:0], 2'b00};

endmodule
