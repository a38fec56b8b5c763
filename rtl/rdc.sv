// Villach-RDC top: defect recovery and replay unit of one read channel.
module rdc
  import rdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   eq_valid,
  input  logic [31:0]            eq_sample,
  input  logic                   eq_ta,

  output logic                   dr_valid,
  input  logic                   dr_ready,
  output logic [31:0]            dr_sample,
  output logic [3:0]             dr_erasure,

  input  logic                   ls_in_valid,
  input  logic [59:0]            ls_in_state,
  output logic                   ls_out_valid,
  output logic [59:0]            ls_out_state,

  input  logic                   fmt_relock_req,
  input  logic                   fmt_pattern_valid,
  input  logic [7:0]             fmt_pattern,
  input  logic                   fmt_abort,
  output logic                   fmt_pattern_ready,
  output logic                   fmt_defect,
  output logic                   fmt_busy,
  output logic                   fmt_done,
  output logic [2:0]             fmt_slip,
  output logic                   fmt_fail,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq
);

  localparam int W = REPLAY_WIDTH;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  rdc_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  rdc_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .scan_mode (scan_mode),
    .rst_n     (apb_rst_n)
  );

  // SCAN OUTPUTS
  // Chains are stitched after placement onto these gates, whose chain input
  // the RTL ties low. Outside test mode every scan output stays low.
  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_scan_out
    rdc_scan_output u_gate (
      .chain     (1'b0),
      .scan_mode (scan_mode),
      .scan_out  (scan_out[chain])
    );
  end

  // CONFIGURATION AND STATUS
  logic        amp_enable;
  logic [10:0] amp_thresh;
  logic [1:0]  monitor;
  logic [23:0] target;
  logic [11:0] penalty;
  logic [15:0] margin;
  logic [7:0]  min_unerased;
  logic        overrun_set;
  logic        drop_pulse;
  logic        result_valid;
  logic [2:0]  result_slip;
  logic        result_fail;
  logic        result_late;
  logic [15:0] result_fraction;
  logic        irq_core;

  // APB HANDSHAKE
  logic        bus_req;
  logic [11:0] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_slverr;

  // INGEST TO OTHERS
  logic              wr_valid;
  word_index_t       wr_word;
  logic [31:0]       wr_data;
  logic              map_we;
  logic              map_sel;
  logic [6:0]        map_waddr;
  logic [63:0]       map_wdata;
  logic [63:0]       map_wmask;
  logic              snap_we;
  logic [5:0]        snap_waddr;
  logic [63:0]       snap_wdata;
  logic [63:0]       snap_written;
  logic [63:0]       snap_clean;
  sample_index_t     sample_count;
  logic              defect_open;
  logic              rec_active;
  logic              rec_start;
  logic              rec_defect_ok;
  sample_index_t     rec_g0;
  sample_index_t     rec_field_start;
  logic              field_tick;
  logic              abort_seen;
  logic              rec_end;

  // CROSSBAR
  word_index_t       committed_ptr;
  logic              ra_valid, rb_valid, rd_valid;
  logic [11:0]       ra_addr, rb_addr, rd_addr;
  logic              ra_data_valid, rb_data_valid, rd_data_valid;
  logic [31:0]       ra_data, rb_data, rd_data;
  logic [BANKS-1:0]  bank_busy;

  // PREDICTOR
  logic              snap_re;
  logic [5:0]        snap_raddr;
  logic [63:0]       snap_rdata;
  logic              pred_valid;
  logic              pred_found;
  sample_index_t     n_snap;
  logic [23:0]       phi_snap;
  logic [19:0]       freq;
  logic [15:0]       gain;
  logic [39:0]       acc_gap;
  logic [39:0]       acc_field;

  // REPLAY AND RELOCK
  logic              replay_go;
  logic [10:0]       n_gap;
  logic              beat_valid;
  logic              beat_field;
  logic [8*W-1:0]    beat_y;
  logic [W-1:0]      beat_erased;
  logic [1:0]        replay_map_re;
  logic [13:0]       replay_map_raddr;
  logic [127:0]      replay_map_rdata;
  logic              mon_a_valid, mon_b_valid;
  logic              replay_rst_n;
  logic              ra_request, rb_request;
  logic [1:0]        replay_map_request;
  logic              beat_request, mon_a_request, mon_b_request;
  logic [31:0]       mon_a_word, mon_b_word;
  logic [3:0]        mon_a_flags, mon_b_flags;

  // DRAIN
  logic [1:0]        drain_map_re;
  logic [6:0]        drain_map_raddr;
  logic [127:0]      drain_map_rdata;
  logic              drain_pending;

  // CLOCK GATES
  // Each enable is forced on during the core reset so that the synchronous
  // resets of the gated registers see clock edges.
  logic clk_replay, clk_predictor, clk_relock, clk_drain;
  logic recovery_enable;
  logic drain_enable;

  assign recovery_enable = rec_active | ~core_rst_n;
  assign drain_enable = drain_pending | (monitor != 2'd0) | ~core_rst_n;

  rdc_clock_gate u_cg_replay (
    .clk         (clk),
    .enable      (recovery_enable),
    .test_enable (scan_en),
    .gclk        (clk_replay)
  );

  rdc_clock_gate u_cg_predictor (
    .clk         (clk),
    .enable      (recovery_enable),
    .test_enable (scan_en),
    .gclk        (clk_predictor)
  );

  rdc_clock_gate u_cg_relock (
    .clk         (clk),
    .enable      (recovery_enable),
    .test_enable (scan_en),
    .gclk        (clk_relock)
  );

  rdc_clock_gate u_cg_drain (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gclk        (clk_drain)
  );

  // UNITS
  rdc_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .eq_valid        (eq_valid),
    .eq_sample       (eq_sample),
    .eq_ta           (eq_ta),
    .ls_in_valid     (ls_in_valid),
    .ls_in_state     (ls_in_state),
    .fmt_relock_req  (fmt_relock_req),
    .fmt_abort       (fmt_abort),
    .amp_enable      (amp_enable),
    .amp_thresh      (amp_thresh),
    .rec_end         (rec_end),
    .wr_valid        (wr_valid),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .map_we          (map_we),
    .map_sel         (map_sel),
    .map_waddr       (map_waddr),
    .map_wdata       (map_wdata),
    .map_wmask       (map_wmask),
    .snap_we         (snap_we),
    .snap_waddr      (snap_waddr),
    .snap_wdata      (snap_wdata),
    .snap_written    (snap_written),
    .snap_clean      (snap_clean),
    .sample_count    (sample_count),
    .defect_open     (defect_open),
    .rec_active      (rec_active),
    .rec_start       (rec_start),
    .rec_defect_ok   (rec_defect_ok),
    .rec_g0          (rec_g0),
    .rec_field_start (rec_field_start),
    .field_tick      (field_tick),
    .abort_seen      (abort_seen)
  );

  rdc_xbar u_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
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
    .ra_data_valid (ra_data_valid),
    .ra_data       (ra_data),
    .rb_data_valid (rb_data_valid),
    .rb_data       (rb_data),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  rdc_predictor u_predictor (
    .clk             (clk_predictor),
    .rst_n           (core_rst_n),
    .rec_start       (rec_start),
    .rec_g0          (rec_g0),
    .rec_field_start (rec_field_start),
    .snap_written    (snap_written),
    .snap_clean      (snap_clean),
    .snap_re         (snap_re),
    .snap_raddr      (snap_raddr),
    .snap_rdata      (snap_rdata),
    .pred_valid      (pred_valid),
    .pred_found      (pred_found),
    .n_snap          (n_snap),
    .phi_snap        (phi_snap),
    .freq            (freq),
    .gain            (gain),
    .acc_gap         (acc_gap),
    .acc_field       (acc_field)
  );

  // The replay restarts at every recovery, and its outputs are masked from
  // the end of one recovery to the restart cycle of the next, because an
  // abort can stop its clock mid-replay with requests and beats held high.
  logic replay_live;

  assign replay_rst_n = core_rst_n & ~rec_start;
  assign replay_live = rec_active & ~rec_start;
  assign ra_valid = ra_request & replay_live;
  assign rb_valid = rb_request & replay_live;
  assign replay_map_re = replay_map_request & {2{replay_live}};
  assign beat_valid = beat_request & replay_live;
  assign mon_a_valid = mon_a_request & replay_live;
  assign mon_b_valid = mon_b_request & replay_live;

  rdc_replay u_replay (
    .clk             (clk_replay),
    .rst_n           (replay_rst_n),
    .replay_go       (replay_go),
    .n_gap           (n_gap),
    .s0              (rec_g0 & ~24'd3),
    .field_start     (rec_field_start),
    .phi_snap        (phi_snap),
    .freq            (freq),
    .gain            (gain),
    .acc_gap         (acc_gap),
    .acc_field       (acc_field),
    .ra_valid        (ra_request),
    .ra_addr         (ra_addr),
    .rb_valid        (rb_request),
    .rb_addr         (rb_addr),
    .ra_data_valid   (ra_data_valid),
    .ra_data         (ra_data),
    .rb_data_valid   (rb_data_valid),
    .rb_data         (rb_data),
    .map_re          (replay_map_request),
    .map_raddr       (replay_map_raddr),
    .map_rdata       (replay_map_rdata),
    .beat_valid      (beat_request),
    .beat_field      (beat_field),
    .beat_y          (beat_y),
    .beat_erased     (beat_erased),
    .mon_a_valid     (mon_a_request),
    .mon_a_word      (mon_a_word),
    .mon_a_flags     (mon_a_flags),
    .mon_b_valid     (mon_b_request),
    .mon_b_word      (mon_b_word),
    .mon_b_flags     (mon_b_flags)
  );

  rdc_relock u_relock (
    .clk               (clk_relock),
    .rst_n             (core_rst_n),
    .rec_start         (rec_start),
    .rec_defect_ok     (rec_defect_ok),
    .rec_g0            (rec_g0),
    .rec_field_start   (rec_field_start),
    .field_tick        (field_tick),
    .fmt_abort         (abort_seen),
    .fmt_pattern_valid (fmt_pattern_valid),
    .fmt_pattern       (fmt_pattern),
    .fmt_pattern_ready (fmt_pattern_ready),
    .target            (target),
    .penalty           (penalty),
    .margin            (margin),
    .min_unerased      (min_unerased),
    .sample_count      (sample_count),
    .pred_valid        (pred_valid),
    .pred_found        (pred_found),
    .n_snap            (n_snap),
    .phi_snap          (phi_snap),
    .freq              (freq),
    .gain              (gain),
    .replay_go         (replay_go),
    .n_gap             (n_gap),
    .beat_valid        (beat_valid),
    .beat_field        (beat_field),
    .beat_y            (beat_y),
    .beat_erased       (beat_erased),
    .rec_end           (rec_end),
    .fmt_done          (fmt_done),
    .fmt_fail          (fmt_fail),
    .fmt_slip          (fmt_slip),
    .ls_out_valid      (ls_out_valid),
    .ls_out_state      (ls_out_state),
    .result_valid      (result_valid),
    .result_slip       (result_slip),
    .result_fail       (result_fail),
    .result_late       (result_late),
    .result_fraction   (result_fraction)
  );

  rdc_drain u_drain (
    .clk           (clk_drain),
    .rst_n         (core_rst_n),
    .committed_ptr (committed_ptr),
    .wr_valid      (wr_valid),
    .wr_word       (wr_word),
    .monitor       (monitor),
    .bank_busy     (bank_busy),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .map_re        (drain_map_re),
    .map_raddr     (drain_map_raddr),
    .map_rdata     (drain_map_rdata),
    .mon_a_valid   (mon_a_valid),
    .mon_a_word    (mon_a_word),
    .mon_a_flags   (mon_a_flags),
    .mon_b_valid   (mon_b_valid),
    .mon_b_word    (mon_b_word),
    .mon_b_flags   (mon_b_flags),
    .beat_valid    (beat_valid),
    .beat_y        (beat_y[31:0]),
    .beat_erased   (beat_erased[3:0]),
    .dr_valid      (dr_valid),
    .dr_ready      (dr_ready),
    .dr_sample     (dr_sample),
    .dr_erasure    (dr_erasure),
    .overrun_set   (overrun_set),
    .drop_pulse    (drop_pulse),
    .drain_pending (drain_pending)
  );

  rdc_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bus_req         (bus_req),
    .bus_addr        (bus_addr),
    .bus_write       (bus_write),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack),
    .bus_rdata       (bus_rdata),
    .bus_slverr      (bus_slverr),
    .amp_enable      (amp_enable),
    .amp_thresh      (amp_thresh),
    .monitor         (monitor),
    .target          (target),
    .penalty         (penalty),
    .margin          (margin),
    .min_unerased    (min_unerased),
    .overrun_set     (overrun_set),
    .drop_pulse      (drop_pulse),
    .busy            (rec_active),
    .defect          (defect_open),
    .result_valid    (result_valid),
    .result_slip     (result_slip),
    .result_fail     (result_fail),
    .result_late     (result_late),
    .result_fraction (result_fraction),
    .irq             (irq_core)
  );

  rdc_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .irq         (apb_irq),
    .bus_req     (bus_req),
    .bus_addr    (bus_addr),
    .bus_write   (bus_write),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata),
    .bus_slverr  (bus_slverr),
    .core_rst_n  (core_rst_n),
    .irq_core    (irq_core)
  );

  assign fmt_defect = defect_open;
  assign fmt_busy = rec_active;

  // ERASURE MAPS AND SNAPSHOTS
  // Ingest writes each word's flags into both copies at once, through the
  // write mask, so a map row is complete for every committed word.
  for (genvar copy = 0; copy < 2; copy++) begin : g_emap
    rdc_sram_1r1w #(.DEPTH(128)) u_emap_replay (
      .clk   (clk),
      .re    (replay_map_re[copy]),
      .raddr (replay_map_raddr[7*copy +: 7]),
      .rdata (replay_map_rdata[64*copy +: 64]),
      .we    (map_we & (map_sel == copy[0])),
      .waddr (map_waddr),
      .wdata (map_wdata),
      .wmask (map_wmask)
    );

    rdc_sram_1r1w #(.DEPTH(128)) u_emap_drain (
      .clk   (clk),
      .re    (drain_map_re[copy]),
      .raddr (drain_map_raddr),
      .rdata (drain_map_rdata[64*copy +: 64]),
      .we    (map_we & (map_sel == copy[0])),
      .waddr (map_waddr),
      .wdata (map_wdata),
      .wmask (map_wmask)
    );
  end

  rdc_sram_1r1w #(.DEPTH(64)) u_snapshot (
    .clk   (clk),
    .re    (snap_re),
    .raddr (snap_raddr),
    .rdata (snap_rdata),
    .we    (snap_we),
    .waddr (snap_waddr),
    .wdata (snap_wdata),
    .wmask ({64{1'b1}})
  );

endmodule
