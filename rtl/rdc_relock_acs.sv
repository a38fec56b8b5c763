// Add-compare-select over the seven slip states, one field beat per cycle.
module rdc_relock_acs #(
  parameter int BRANCH_WIDTH = 13
)(
  input  logic                         clk,
  input  logic                         clear,
  input  logic                         update,
  input  logic [11:0]                  penalty,
  input  logic [6:0][BRANCH_WIDTH-1:0] branch,
  output logic [6:0][19:0]             metric           // index s+3
);

  // a < b for metrics compared modulo 2^20
  function automatic logic less(input logic [19:0] a, input logic [19:0] b);
    logic [19:0] difference;
    difference = a - b;
    return difference[19];
  endfunction

  // b + penalty < a, as one three-input difference
  function automatic logic penalized_less(input logic [19:0] b, input logic [19:0] a,
                                          input logic [11:0] step);
    logic [19:0] difference;
    difference = b + 20'(step) - a;
    return difference[19];
  endfunction

  // The three candidate sums are formed beside the comparisons, so that
  // the loop holds one three-input sum and one select after the registers.
  logic [6:0][19:0] metric_next;

  always_comb begin
    for (int s = 0; s < 7; s++) begin
      logic [19:0] stay;
      logic [19:0] from_lower;
      logic [19:0] from_upper;
      logic        lower_wins;
      logic        upper_wins;
      logic        upper_beats_lower;

      stay = metric[s] + 20'(branch[s]);
      from_lower = (s > 0) ? metric[(s > 0) ? s - 1 : 0] + 20'(penalty) + 20'(branch[s]) : '0;
      from_upper = (s < 6) ? metric[(s < 6) ? s + 1 : 6] + 20'(penalty) + 20'(branch[s]) : '0;
      lower_wins = (s > 0) && penalized_less(metric[(s > 0) ? s - 1 : 0], metric[s], penalty);
      upper_wins = (s < 6) && penalized_less(metric[(s < 6) ? s + 1 : 6], metric[s], penalty);
      upper_beats_lower = (s > 0) && (s < 6)
                          && less(metric[(s < 6) ? s + 1 : 6], metric[(s > 0) ? s - 1 : 0]);

      if (!lower_wins && !upper_wins)
        metric_next[s] = stay;
      else if (lower_wins && !(upper_wins && upper_beats_lower))
        metric_next[s] = from_lower;
      else
        metric_next[s] = from_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      metric <= '0;
    else if (update)
      metric <= metric_next;
  end

endmodule
