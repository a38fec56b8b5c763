// Crossbar from the write lane and the three read lanes to the sixteen buffer banks.
module rdc_xbar
  import rdc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             wr_valid,
  input  word_index_t      wr_word,
  input  logic [31:0]      wr_data,
  output word_index_t      committed_ptr,

  input  logic             ra_valid,
  input  logic [11:0]      ra_addr,
  input  logic             rb_valid,
  input  logic [11:0]      rb_addr,
  input  logic             rd_valid,
  input  logic [11:0]      rd_addr,
  output logic [BANKS-1:0] bank_busy,

  output logic             ra_data_valid,
  output logic [31:0]      ra_data,
  output logic             rb_data_valid,
  output logic [31:0]      rb_data,
  output logic             rd_data_valid,
  output logic [31:0]      rd_data
);

  localparam int CLUSTERS = BANKS / 4;

  logic [2:0][BANKS-1:0]           read_bank;
  logic [2:0][7:0]                 read_row;
  logic [BANKS-1:0]                write_bank;
  logic [7:0]                      write_row;
  logic [31:0]                     write_data;
  logic [BANKS-1:0]                slot_full;
  logic [BANKS-1:0]                station_slot_full;
  logic [BANKS-1:0][2:0]           out_lane;
  logic [BANKS-1:0][31:0]          out_data;
  logic [CLUSTERS-1:0][2:0]        return_valid;
  logic [CLUSTERS-1:0][2:0][31:0]  return_data;

  // HUB
  rdc_xbar_hub u_hub (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_valid      (wr_valid),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .committed_ptr (committed_ptr),
    .ra_valid      (ra_valid),
    .ra_addr       (ra_addr),
    .rb_valid      (rb_valid),
    .rb_addr       (rb_addr),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .bank_busy     (bank_busy),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .write_bank    (write_bank),
    .write_row     (write_row),
    .write_data    (write_data),
    .slot_full     (slot_full),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .ra_data_valid (ra_data_valid),
    .ra_data       (ra_data),
    .rb_data_valid (rb_data_valid),
    .rb_data       (rb_data),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : u_bank
    logic        sram_ce;
    logic        sram_we;
    logic [7:0]  sram_addr;
    logic [31:0] sram_wdata;
    logic [31:0] sram_rdata;

    rdc_xbar_bank_station u_station (
      .clk          (clk),
      .rst_n        (rst_n),
      .read_select  ({read_bank[2][bank], read_bank[1][bank], read_bank[0][bank]}),
      .read_row     (read_row),
      .write_select (write_bank[bank]),
      .write_row    (write_row),
      .write_data   (write_data),
      .slot_full    (station_slot_full[bank]),
      .sram_ce      (sram_ce),
      .sram_we      (sram_we),
      .sram_addr    (sram_addr),
      .sram_wdata   (sram_wdata),
      .sram_rdata   (sram_rdata),
      .out_lane     (out_lane[bank]),
      .out_data     (out_data[bank])
    );

    rdc_sram_sp u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata)
    );
  end

  // CLUSTERS
  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : u_cluster
    rdc_xbar_cluster u_station (
      .clk          (clk),
      .rst_n        (rst_n),
      .bank_lane    (out_lane[4*cluster +: 4]),
      .bank_data    (out_data[4*cluster +: 4]),
      .return_valid (return_valid[cluster]),
      .return_data  (return_data[cluster])
    );
  end

  // ASSERTIONS
  slot_copy_matches: assert property (@(posedge clk) disable iff (!rst_n)
    slot_full == station_slot_full);

endmodule
