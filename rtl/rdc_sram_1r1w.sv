// Register file with one read and one write port, 64 bits wide and 64 or 128 rows deep.
module rdc_sram_1r1w #(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [63:0]              rdata,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [63:0]              wdata,
  input  logic [63:0]              wmask
);

  // Both branches share one block name so that the macro path does not
  // depend on the depth.
  if (DEPTH == 128) begin : g_regfile
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (re),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (we),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end else begin : g_regfile
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (re),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (we),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end

endmodule
