// Bank input station, posted-write slot and bank output station of one buffer bank.
module rdc_xbar_bank_station (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [2:0]      read_select,   // lanes A, B and drain
  input  logic [2:0][7:0] read_row,
  input  logic            write_select,
  input  logic [7:0]      write_row,
  input  logic [31:0]     write_data,
  output logic            slot_full,

  output logic            sram_ce,
  output logic            sram_we,
  output logic [7:0]      sram_addr,
  output logic [31:0]     sram_wdata,
  input  logic [31:0]     sram_rdata,

  output logic [2:0]      out_lane,
  output logic [31:0]     out_data
);

  logic        read_any;
  logic        slot_load;
  logic [7:0]  slot_row;
  logic [31:0] slot_data;
  logic [2:0]  input_lane;
  logic [2:0]  access_lane;      // read at the SRAM this cycle

  // ARBITRATION
  // Reads always win. A write that meets a read waits in the slot. A slot
  // that finds its bank free commits, and a new write arriving in that same
  // cycle takes its place.
  assign read_any = |read_select;
  assign slot_load = write_select & (read_any | slot_full);

  // BANK INPUT STATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      input_lane <= '0;
    end else begin
      sram_ce <= read_any | slot_full | write_select;
      sram_we <= ~read_any & (slot_full | write_select);
      input_lane <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= ({8{read_select[0]}} & read_row[0])
               | ({8{read_select[1]}} & read_row[1])
               | ({8{read_select[2]}} & read_row[2])
               | ({8{~read_any & slot_full}} & slot_row)
               | ({8{~read_any & ~slot_full}} & write_row);
    sram_wdata <= slot_full ? slot_data : write_data;
  end

  // POSTED-WRITE SLOT
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_full <= 1'b0;
    else if (read_any)
      slot_full <= slot_full | write_select;
    else
      slot_full <= slot_full & write_select;
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_row <= write_row;
      slot_data <= write_data;
    end
  end

  // BANK OUTPUT STATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_lane <= '0;
      out_lane <= '0;
    end else begin
      access_lane <= input_lane;
      out_lane <= access_lane;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= sram_rdata;
  end

  // ASSERTIONS
  bank_port_single_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(sram_we && input_lane != 3'b000));

  bank_reads_apart: assert property (@(posedge clk) disable iff (!rst_n)
    (read_select & (read_select - 3'd1)) == 3'd0);

  slot_not_overwritten: assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_full && write_select && read_any));

endmodule
