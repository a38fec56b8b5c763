// Cluster return station: gathers the reads of four banks onto the three lanes.
module rdc_xbar_cluster (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][2:0]  bank_lane,      // per bank, lanes A, B and drain
  input  logic [3:0][31:0] bank_data,
  output logic [2:0]       return_valid,
  output logic [2:0][31:0] return_data
);

  logic [2:0]       valid_next;
  logic [2:0][31:0] data_next;

  // LANE MERGE
  // At most one bank of the block returns to a lane in a cycle, so an
  // AND-OR merge is enough, and an idle lane carries zeros.
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      valid_next[lane] = 1'b0;
      data_next[lane] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        valid_next[lane] = valid_next[lane] | bank_lane[bank][lane];
        data_next[lane] = data_next[lane] | (bank_data[bank] & {32{bank_lane[bank][lane]}});
      end
    end
  end

  // CLUSTER RETURN STATION
  always_ff @(posedge clk) begin
    if (!rst_n)
      return_valid <= '0;
    else
      return_valid <= valid_next;
  end

  always_ff @(posedge clk) begin
    return_data <= data_next;
  end

endmodule
