// Slip decision from the final metrics, with the metric margin test.
module rdc_relock_decide (
  input  logic             clk,
  input  logic [6:0][19:0] metric,        // index s+3, final from the cycle after the last update
  input  logic [15:0]      margin,
  output logic [2:0]       slip_index,    // d+3, one cycle after the metrics settle
  output logic             margin_ok      // three cycles after the metrics settle
);

  // Ties go to the earlier rank: slips 0, -1, +1, -2, +2, -3, +3.
  localparam logic [6:0][2:0] RANK_STATE = {3'd6, 3'd0, 3'd5, 3'd1, 3'd4, 3'd2, 3'd3};

  function automatic logic less(input logic [19:0] a, input logic [19:0] b);
    logic [19:0] difference;
    difference = a - b;
    return difference[19];
  endfunction

  // RANKING
  // wins[r][q]: rank r goes ahead of rank q
  logic [6:0][6:0] wins;
  logic [6:0]      best;
  logic [6:0]      second;

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      for (int q = 0; q < 7; q++) begin
        if (r < q)
          wins[r][q] = ~less(metric[RANK_STATE[q]], metric[RANK_STATE[r]]);
        else
          wins[r][q] = less(metric[RANK_STATE[r]], metric[RANK_STATE[q]]);
      end
    end

    for (int r = 0; r < 7; r++) begin
      best[r] = 1'b1;
      for (int q = 0; q < 7; q++) begin
        if (q != r)
          best[r] = best[r] & wins[r][q];
      end
    end

    for (int r = 0; r < 7; r++) begin
      second[r] = ~best[r];
      for (int q = 0; q < 7; q++) begin
        if (q != r)
          second[r] = second[r] & (best[q] | wins[r][q]);
      end
    end
  end

  // SELECTION
  logic [6:0]  best_rank;
  logic [6:0]  second_rank;
  logic [19:0] best_metric;
  logic [19:0] second_metric;

  always_ff @(posedge clk) begin
    best_rank <= best;
    second_rank <= second;
  end

  always_comb begin
    slip_index = '0;
    for (int r = 0; r < 7; r++) begin
      if (best_rank[r])
        slip_index = slip_index | RANK_STATE[r];
    end
  end

  always_ff @(posedge clk) begin
    logic [19:0] best_value;
    logic [19:0] second_value;
    best_value = '0;
    second_value = '0;
    for (int r = 0; r < 7; r++) begin
      best_value = best_value | ({20{best_rank[r]}} & metric[RANK_STATE[r]]);
      second_value = second_value | ({20{second_rank[r]}} & metric[RANK_STATE[r]]);
    end
    best_metric <= best_value;
    second_metric <= second_value;
  end

  // MARGIN
  always_ff @(posedge clk) begin
    logic [19:0] gap;
    gap = second_metric - best_metric;
    margin_ok <= (gap >= 20'(margin));
  end

endmodule
