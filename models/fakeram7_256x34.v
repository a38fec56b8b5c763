// Behavioural model of the 256x34 single-port bank macro with parity bits.
module fakeram7_256x34 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [33:0] wd_in,
  output reg  [33:0] rd_out
);

  reg [33:0] mem [0:255];

  // Read data is held through a write and through idle cycles.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
