`timescale 1ns / 1ps

module reset_x_tb;

  // CASES
  // Three copies of the design start from X side by side: both resets, the
  // core reset alone and the APB reset alone. A domain left out of reset
  // never sees its reset pin low, so its registers stay unknown.
  localparam int CASES = 3;
  localparam logic [CASES-1:0] CORE_RESET = 3'b011;
  localparam logic [CASES-1:0] APB_RESET = 3'b101;
  localparam int SETTLE_CYCLES = 64;  // pclk cycles watched after the release
  localparam string CASE_NAME [CASES] = '{"both resets", "rst_n alone", "presetn alone"};

    // On the netlist the core's request synchronizer and its acknowledge take
  // the unknown request of a bridge that was never reset, and four states
  // cannot tell that such a request is answered without effect. The copy with the core reset
  // alone is therefore checked on the RTL only.
  bit checked [CASES];

  initial begin
    checked = '{1'b1, !$test$plusargs("gate_level"), 1'b1};
    if (!checked[1]) begin
      $display("reset_x: %s is not checked on the netlist", CASE_NAME[1]);
    end
  end

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #0.4705 clk = ~clk;
  always #2.5 pclk = ~pclk;

  // INPUTS
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic        eq_valid;
  logic [31:0] eq_sample;
  logic        eq_ta;
  logic        dr_ready;
  logic        ls_in_valid;
  logic [59:0] ls_in_state;
  logic        fmt_relock_req;
  logic        fmt_pattern_valid;
  logic [7:0]  fmt_pattern;
  logic        fmt_abort;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic        rst_n [CASES];
  logic        presetn [CASES];

  // DESIGNS
  logic [15:0] scan_out [CASES];
  logic [9:0]  core_outputs [CASES];  // dr_valid, ls_out_valid, fmt_ outputs
  logic [2:0]  apb_outputs [CASES];   // apb_pready, apb_pslverr, apb_irq

  for (genvar index = 0; index < CASES; index++) begin : g_case
    logic       dr_valid;
    logic       ls_out_valid;
    logic       fmt_pattern_ready;
    logic       fmt_defect;
    logic       fmt_busy;
    logic       fmt_done;
    logic [2:0] fmt_slip;
    logic       fmt_fail;
    logic       apb_pready;
    logic       apb_pslverr;
    logic       apb_irq;

    rdc dut (
      .clk               (clk),
      .rst_n             (rst_n[index]),
      .pclk              (pclk),
      .presetn           (presetn[index]),
      .scan_en           (scan_en),
      .scan_mode         (scan_mode),
      .scan_in           (scan_in),
      .scan_out          (scan_out[index]),
      .eq_valid          (eq_valid),
      .eq_sample         (eq_sample),
      .eq_ta             (eq_ta),
      .dr_valid          (dr_valid),
      .dr_ready          (dr_ready),
      .dr_sample         (),
      .dr_erasure        (),
      .ls_in_valid       (ls_in_valid),
      .ls_in_state       (ls_in_state),
      .ls_out_valid      (ls_out_valid),
      .ls_out_state      (),
      .fmt_relock_req    (fmt_relock_req),
      .fmt_pattern_valid (fmt_pattern_valid),
      .fmt_pattern       (fmt_pattern),
      .fmt_abort         (fmt_abort),
      .fmt_pattern_ready (fmt_pattern_ready),
      .fmt_defect        (fmt_defect),
      .fmt_busy          (fmt_busy),
      .fmt_done          (fmt_done),
      .fmt_slip          (fmt_slip),
      .fmt_fail          (fmt_fail),
      .apb_psel          (apb_psel),
      .apb_penable       (apb_penable),
      .apb_pwrite        (apb_pwrite),
      .apb_paddr         (apb_paddr),
      .apb_pwdata        (apb_pwdata),
      .apb_prdata        (),
      .apb_pready        (apb_pready),
      .apb_pslverr       (apb_pslverr),
      .apb_irq           (apb_irq)
    );

    assign core_outputs[index] = {dr_valid, ls_out_valid, fmt_pattern_ready, fmt_defect,
                                  fmt_busy, fmt_done, fmt_slip, fmt_fail};
    assign apb_outputs[index] = {apb_pready, apb_pslverr, apb_irq};
  end

  // CHECKS
  // Each domain is watched from the third edge of its clock after its reset
  // is released, which is after the two synchronizer cycles. apb_irq is the
  // core's interrupt through a pclk synchronizer without reset, so it is
  // known only where the core was reset.
  localparam string CORE_NAME [10] = '{"dr_valid", "ls_out_valid", "fmt_pattern_ready",
                                       "fmt_defect", "fmt_busy", "fmt_done", "fmt_slip[2]",
                                       "fmt_slip[1]", "fmt_slip[0]", "fmt_fail"};
  localparam string APB_NAME [3] = '{"apb_pready", "apb_pslverr", "apb_irq"};

  logic core_watched = 1'b0;
  logic apb_watched = 1'b0;
  int   faults = 0;
  bit   reported [string];

  function automatic void expect_known(int index, string name, logic value);
    string key;
    if (!$isunknown(value)) begin
      return;
    end
    faults++;
    key = {CASE_NAME[index], " ", name};
    if (!reported.exists(key)) begin
      reported[key] = 1'b1;
      $error("reset_x: %s: %s is %b at %0t ps", CASE_NAME[index], name, value, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    for (int index = 0; index < CASES; index++) begin
      if (core_watched && checked[index] && CORE_RESET[index]) begin
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
          expect_known(index, CORE_NAME[bit_index], core_outputs[index][9 - bit_index]);
        end
      end
      if (checked[index] && (core_watched || apb_watched)) begin
        for (int chain = 0; chain < 16; chain++) begin
          expect_known(index, $sformatf("scan_out[%0d]", chain), scan_out[index][chain]);
        end
      end
    end
  end

  always @(negedge pclk) begin
    for (int index = 0; index < CASES; index++) begin
      if (apb_watched && checked[index] && APB_RESET[index]) begin
        expect_known(index, APB_NAME[0], apb_outputs[index][2]);
        expect_known(index, APB_NAME[1], apb_outputs[index][1]);
      end
      if (apb_watched && checked[index] && CORE_RESET[index]) begin
        expect_known(index, APB_NAME[2], apb_outputs[index][0]);
      end
    end
  end

  // ASSERTIONS
  // The design's own assertions cannot be disabled by a reset that is still
  // unknown, so they are held off until the core reset is released, and for
  // good in the copy whose core is never reset.
  initial begin
    $assertoff(0, g_case[0].dut);
    $assertoff(0, g_case[1].dut);
    $assertoff(0, g_case[2].dut);
    wait (core_watched);
    $asserton(0, g_case[0].dut);
    $asserton(0, g_case[1].dut);
  end

  // SEQUENCE
  // Every input starts unknown. The resets and the test pins are driven
  // first, the valids and selects go idle during the reset, and the data
  // inputs stay unknown throughout.
  initial begin
    {scan_en, scan_mode, scan_in} = 'x;
    {eq_valid, eq_sample, eq_ta, dr_ready} = 'x;
    {ls_in_valid, ls_in_state} = 'x;
    {fmt_relock_req, fmt_pattern_valid, fmt_pattern, fmt_abort} = 'x;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = 'x;
    for (int index = 0; index < CASES; index++) begin
      rst_n[index] = 1'bx;
      presetn[index] = 1'bx;
    end

    #20.3;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    for (int index = 0; index < CASES; index++) begin
      rst_n[index] = !CORE_RESET[index];
      presetn[index] = !APB_RESET[index];
    end

    #20.1;
    {eq_valid, dr_ready, ls_in_valid} = 3'b010;
    {fmt_relock_req, fmt_pattern_valid, fmt_abort} = '0;
    {apb_psel, apb_penable} = '0;

    #20.2;
    for (int index = 0; index < CASES; index++) begin
      rst_n[index] = 1'b1;
      presetn[index] = 1'b1;
    end

    fork
      begin
        repeat (3) @(posedge clk);
        core_watched = 1'b1;
      end
      begin
        repeat (3) @(posedge pclk);
        apb_watched = 1'b1;
      end
    join

    repeat (SETTLE_CYCLES) @(posedge pclk);
    if (faults == 0) begin
      $display("reset_x: every control output known in %0d cases", checked.sum() with (int'(item)));
    end else begin
      $error("reset_x: %0d unknown output samples", faults);
    end
    $finish;
  end

endmodule
