// APB slave that passes each transfer to the core by a four-phase handshake.
module rdc_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  output logic        bus_req,
  output logic [11:0] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_slverr,

  input  logic        core_rst_n,
  input  logic        irq_core
);

  // SYNCHRONIZERS
  logic ack;
  logic core_up;

  rdc_sync2 #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (bus_ack),
    .q   (ack)
  );

  rdc_sync2 #(.WIDTH(1)) u_core_reset_sync (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_up)
  );

  rdc_sync2 #(.WIDTH(1)) u_irq_sync (
    .clk (pclk),
    .d   (irq_core),
    .q   (irq)
  );

  // TRANSFER CONTROL
  // The request goes up only after the previous acknowledge has fallen, and
  // the core answers every request, with an error while it is in reset.
  // core_up lags the core's own reset by the two stages of its synchronizer,
  // so a transfer that finds it low is held for two cycles and refused only
  // if it is still low. core_up then shows the core reset at the edge that
  // took the setup phase, and a transfer set up just after the core left
  // reset still goes through.
  logic       waiting;
  logic       raise;
  logic       refuse;
  logic [1:0] age;                               // cycles waited, up to 2

  assign waiting = psel & ~pready;
  assign raise = waiting & core_up & ~bus_req & ~ack;
  assign refuse = waiting & ~core_up & ~bus_req & (age == 2'd2);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      age <= '0;
    end else if (!waiting) begin
      age <= '0;
    end else if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  // The decision is registered, so pready rises in the access phase even
  // when the decision falls in the setup phase.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      bus_req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (bus_req & ack) begin
        bus_req <= 1'b0;
        pready <= 1'b1;
        pslverr <= bus_slverr;
      end else if (refuse) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else if (raise) begin
        bus_req <= 1'b1;
      end
    end
  end

  // READ DATA
  always_ff @(posedge pclk) begin
    if (bus_req & ack) begin
      prdata <= bus_rdata;
    end else if (refuse) begin
      prdata <= '0;
    end
  end

  // Address and data stay put from the raise until the next raise, so a core
  // that still sees a request cut by the APB reset reads stable values.
  always_ff @(posedge pclk) begin
    if (rst_n & raise) begin
      bus_addr <= paddr;
      bus_write <= pwrite;
      bus_wdata <= pwdata;
    end
  end

endmodule
