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
  // The request goes up only after the previous acknowledge has fallen. While
  // the core is in reset, a transfer that has not raised its request ends at
  // once with an error. A request already up waits for the core's answer,
  // because the reset seen here lags the core's own, and the core refuses a
  // request that was up across its reset. An error then always means not done.
  logic waiting;
  logic raise;
  logic refuse;

  // The decision is registered, so pready rises in the access phase even
  // when the decision falls in the setup phase.
  assign waiting = psel & ~pready;
  assign raise = waiting & core_up & ~bus_req & ~ack;
  assign refuse = waiting & ~core_up & ~bus_req;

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
