// Control and status registers in the core clock domain.
module rdc_regs
  import rdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bus_req,
  input  logic [11:0] bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_slverr,

  output logic        amp_enable,
  output logic [10:0] amp_thresh,
  output logic [1:0]  monitor,
  output logic [23:0] target,
  output logic [11:0] penalty,
  output logic [15:0] margin,
  output logic [7:0]  min_unerased,

  input  logic        overrun_set,
  input  logic        drop_pulse,
  input  logic        busy,
  input  logic        defect,
  input  logic        result_valid,
  input  logic [2:0]  result_slip,
  input  logic        result_fail,
  input  logic        result_late,
  input  logic [15:0] result_fraction,
  output logic        irq
);

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_AMP_THRESH   = 12'h008;
  localparam logic [11:0] ADDR_TARGET       = 12'h00C;
  localparam logic [11:0] ADDR_PENALTY      = 12'h010;
  localparam logic [11:0] ADDR_MARGIN       = 12'h014;
  localparam logic [11:0] ADDR_MIN_UNERASED = 12'h018;
  localparam logic [11:0] ADDR_STATUS       = 12'h020;
  localparam logic [11:0] ADDR_DROP_COUNT   = 12'h024;
  localparam logic [11:0] ADDR_LAST_RESULT  = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h5244_4300 + 32'(REPLAY_WIDTH);

  // HANDSHAKE
  // The access is made once, on the rising edge of the synchronized request,
  // and the acknowledge follows the request one cycle later. The acknowledge
  // has no reset and keeps following the request through a core reset, so a
  // request that meets the reset is answered with an error and no effect
  // instead of waiting for the release, and is never taken a second time.
  logic request;
  logic access;

  rdc_sync2 #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (bus_req),
    .q   (request)
  );

  assign access = request & ~bus_ack;

  always_ff @(posedge clk) begin
    bus_ack <= request;
  end

  // DECODE
  logic        ctrl_amp_enable;
  logic [1:0]  ctrl_monitor;
  logic        irq_enable;
  logic        overrun;
  logic [23:0] drop_count;
  logic [2:0]  last_slip;
  logic        last_fail;
  logic        last_late;
  logic [15:0] last_fraction;

  logic        known;
  logic [31:0] read_value;

  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (bus_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = {28'd0, irq_enable, ctrl_monitor, ctrl_amp_enable};
      ADDR_AMP_THRESH:   read_value = {21'd0, amp_thresh};
      ADDR_TARGET:       read_value = {8'd0, target};
      ADDR_PENALTY:      read_value = {20'd0, penalty};
      ADDR_MARGIN:       read_value = {16'd0, margin};
      ADDR_MIN_UNERASED: read_value = {24'd0, min_unerased};
      ADDR_STATUS:       read_value = {29'd0, defect, busy, overrun};
      ADDR_DROP_COUNT:   read_value = {8'd0, drop_count};
      ADDR_LAST_RESULT:  read_value = {last_fraction, 10'd0, last_late, last_fail, 1'b0, last_slip};
      default:           known = 1'b0;
    endcase
  end

  logic accept;
  logic write;

  assign accept = rst_n & known;
  assign write = access & accept & bus_write;

  always_ff @(posedge clk) begin
    if (access) begin
      bus_rdata <= (accept & ~bus_write) ? read_value : '0;
      bus_slverr <= ~accept;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_amp_enable <= 1'b0;
      ctrl_monitor <= '0;
      irq_enable <= 1'b0;
      amp_thresh <= '0;
      target <= 24'h102010;
      penalty <= 12'd64;
      margin <= 16'd16;
      min_unerased <= 8'd64;
    end else if (write) begin
      case (bus_addr)
        ADDR_CTRL: begin
          ctrl_amp_enable <= bus_wdata[0];
          ctrl_monitor <= bus_wdata[2:1];
          irq_enable <= bus_wdata[3];
        end
        ADDR_AMP_THRESH:   amp_thresh <= bus_wdata[10:0];
        ADDR_TARGET:       target <= bus_wdata[23:0];
        ADDR_PENALTY:      penalty <= bus_wdata[11:0];
        ADDR_MARGIN:       margin <= bus_wdata[15:0];
        ADDR_MIN_UNERASED: min_unerased <= bus_wdata[7:0];
        default: ;
      endcase
    end
  end

  // The relock unit takes the trellis settings at the start of a recovery.
  // The CTRL fields that the datapath sees are held here instead, so that a
  // write during a recovery acts from the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amp_enable <= 1'b0;
      monitor <= '0;
    end else if (!busy) begin
      amp_enable <= ctrl_amp_enable;
      monitor <= ctrl_monitor;
    end
  end

  // STATUS
  logic clear_overrun;
  logic clear_drops;

  assign clear_overrun = write & (bus_addr == ADDR_STATUS) & bus_wdata[0];
  assign clear_drops = write & (bus_addr == ADDR_DROP_COUNT);

  // A drop in the cycle of a clear wins over it in both registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      drop_count <= '0;
      irq <= 1'b0;
    end else begin
      if (overrun_set) begin
        overrun <= 1'b1;
      end else if (clear_overrun) begin
        overrun <= 1'b0;
      end
      if (clear_drops) begin
        drop_count <= {23'd0, drop_pulse};
      end else if (drop_pulse & ~&drop_count) begin
        drop_count <= drop_count + 1'b1;
      end
      irq <= overrun & irq_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slip <= '0;
      last_fail <= 1'b0;
      last_late <= 1'b0;
      last_fraction <= '0;
    end else if (result_valid) begin
      last_slip <= result_slip;
      last_fail <= result_fail;
      last_late <= result_late;
      last_fraction <= result_fraction;
    end
  end

endmodule
