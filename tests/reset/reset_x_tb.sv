`timescale 1ns / 1ps

module reset_x_tb;

  localparam int SETTLE_CYCLES = 32;          // pclk cycles watched at the end
  localparam int APB_TIMEOUT = 32;            // pclk cycles
  localparam int WORDS_BEFORE_DEFECT = 100;   // past the first clean snapshot (word 64)
  localparam int REPLAY_CYCLES = 56;          // from fmt_busy into the replay beats
  localparam int CLOCK_GATES = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PENALTY = 12'h010;
  localparam logic [11:0] ADDR_MARGIN = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5244_4307;  // W = 7
  localparam logic [31:0] PENALTY_RESET = 32'd64;
  localparam logic [31:0] MARGIN_RESET = 32'd16;
  localparam logic [31:0] PENALTY_WRITTEN = 32'd99;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #0.4705 clk = ~clk;
  always #2.5 pclk = ~pclk;

  // INPUTS
  logic        rst_n;
  logic        presetn;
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

  // OUTPUTS
  logic [15:0] scan_out;
  logic        dr_valid;
  logic        ls_out_valid;
  logic        fmt_pattern_ready;
  logic        fmt_defect;
  logic        fmt_busy;
  logic        fmt_done;
  logic [2:0]  fmt_slip;
  logic        fmt_fail;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  rdc dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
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
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq)
  );

  // CHECKS
  // Both domains are watched from the third edge of their clock after the
  // power-up reset, which is after the two synchronizer cycles, and from then
  // on through every later reset. The clock gates are watched by their own
  // checker from the first edge of the core reset.
  localparam string CORE_NAME [10] = '{"dr_valid", "ls_out_valid", "fmt_pattern_ready",
                                       "fmt_defect", "fmt_busy", "fmt_done", "fmt_slip[2]",
                                       "fmt_slip[1]", "fmt_slip[0]", "fmt_fail"};
  localparam string APB_NAME [3] = '{"apb_pready", "apb_pslverr", "apb_irq"};

  string phase = "power-up";
  bit    gates_watched = 1'b0;
  bit    core_watched = 1'b0;
  bit    apb_watched = 1'b0;
  int    faults = 0;
  int    gates_found = 0;
  bit    reported [string];

  function automatic void fault(string message);
    faults++;
    $error("reset_x: %s: %s at %0t ps", phase, message, $realtime);
  endfunction

  function automatic void expect_known(string name, logic value);
    string key;
    if (!$isunknown(value)) begin
      return;
    end
    key = {phase, " ", name};
    if (!reported.exists(key)) begin
      reported[key] = 1'b1;
      fault($sformatf("%s is %b", name, value));
    end
  endfunction

  logic [9:0] core_outputs;
  logic [2:0] apb_outputs;

  assign core_outputs = {dr_valid, ls_out_valid, fmt_pattern_ready, fmt_defect,
                         fmt_busy, fmt_done, fmt_slip, fmt_fail};
  assign apb_outputs = {apb_pready, apb_pslverr, apb_irq};

  always @(posedge clk) begin
    gates_watched |= rst_n === 1'b0;
  end

  always @(negedge clk) begin
    if (core_watched) begin
      for (int index = 0; index < 10; index++) begin
        expect_known(CORE_NAME[index], core_outputs[9 - index]);
      end
      for (int chain = 0; chain < 16; chain++) begin
        expect_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_watched) begin
      for (int index = 0; index < 3; index++) begin
        expect_known(APB_NAME[index], apb_outputs[2 - index]);
      end
    end
  end

  // FLOP CENSUS
  // On a netlist every scan flop reports here whether it is still unknown,
  // which shows how much state the resets leave unknown while every control
  // output is known.
  event census;
  int   scan_flops = 0;
  int   unknown_flops;

  task automatic take_census(string moment);
    unknown_flops = 0;
    -> census;
    #0.001;
    if (scan_flops > 0) begin
      $display("reset_x: %s: %0d of %0d scan flops unknown", moment, unknown_flops, scan_flops);
    end
  endtask

  // TRAFFIC
  // From the first release on, a word is offered in every cycle with known
  // samples and loop state, the soft detector stalls one cycle in four and a
  // pattern byte is always on offer. The words keep coming through every
  // later reset.
  bit          traffic = 1'b0;
  logic [31:0] state = 32'h1234_5678;
  int          words = 0;

  always @(negedge clk) begin
    if (traffic) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      words++;
      eq_valid = 1'b1;
      eq_sample = state;
      ls_in_valid = 1'b1;
      ls_in_state = {16'd4096, 20'd0, 24'(words * 256)};
      dr_ready = state[7:6] != 2'd0;
      fmt_pattern_valid = 1'b1;
      fmt_pattern = state[15:8];
    end
  end

  int results = 0;

  always @(negedge clk) begin
    if (core_watched && ls_out_valid === 1'b1) begin
      results++;
      $display("reset_x: %s: recovery ends with fmt_done %b and fmt_fail %b at %0t ps",
               phase, fmt_done, fmt_fail, $realtime);
    end
  end

  // A thermal asperity opens a defect, and the request ten words later finds
  // the clean snapshot taken at word 64 after the core reset.
  task automatic start_recovery();
    int waited = 0;
    repeat (WORDS_BEFORE_DEFECT) @(negedge clk);
    eq_ta = 1'b1;
    @(negedge clk);
    eq_ta = 1'b0;
    repeat (9) @(negedge clk);
    fmt_relock_req = 1'b1;
    @(negedge clk);
    fmt_relock_req = 1'b0;
    while (fmt_busy !== 1'b1 && waited < 16) begin
      @(negedge clk);
      waited++;
    end
    if (fmt_busy !== 1'b1) begin
      fault("the recovery did not start");
    end
  endtask

  // APB
  // A transfer is set up at once, so that its setup phase is sampled at the
  // next pclk edge. The master drops a transfer that presetn cuts.
  typedef enum {DONE, CUT, TIMEOUT} outcome_t;

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr, output outcome_t outcome);
    int waited = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      if (presetn !== 1'b1) begin
        apb_idle();
        outcome = CUT;
        return;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        outcome = DONE;
        @(posedge pclk);
        #0.5;
        apb_idle();
        return;
      end
      if (waited == APB_TIMEOUT) begin
        fault($sformatf("APB access to %h never completed", address));
        apb_idle();
        outcome = TIMEOUT;
        return;
      end
      waited++;
      @(negedge pclk);
    end
  endtask

  // A read that ends without an error must return the expected value. An
  // error is allowed only where the interface allows it.
  task automatic apb_read(logic [11:0] address, logic [31:0] expected, bit error_allowed,
                          bit error_required = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    outcome_t    outcome;
    apb_transfer(1'b0, address, '0, rdata, slverr, outcome);
    if (outcome != DONE) begin
      return;
    end
    if ($isunknown({slverr, rdata})) begin
      fault($sformatf("read of %h ends with pslverr %b and data %h", address, slverr, rdata));
    end else if (slverr && !error_allowed) begin
      fault($sformatf("read of %h ends with an error", address));
    end else if (!slverr && error_required) begin
      fault($sformatf("read of %h ends without an error", address));
    end else if (!slverr && rdata !== expected) begin
      fault($sformatf("read of %h gives %h instead of %h", address, rdata, expected));
    end else begin
      $display("reset_x: %s: read of %h gives %s at %0t ps", phase, address,
               slverr ? "an error" : $sformatf("%h", rdata), $realtime);
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata, bit error_allowed = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    outcome_t    outcome;
    apb_transfer(1'b1, address, wdata, rdata, slverr, outcome);
    if (outcome != DONE) begin
      return;
    end
    if ($isunknown(slverr) || (slverr && !error_allowed)) begin
      fault($sformatf("write of %h ends with pslverr %b", address, slverr));
    end else begin
      $display("reset_x: %s: write of %h ends %s at %0t ps", phase, address,
               slverr ? "with an error" : "without an error", $realtime);
    end
  endtask

  // ASSERTIONS
  // The design's own assertions cannot be disabled by a reset that is still
  // unknown, so they are held off until the core has left its first reset.
  initial begin
    $assertoff(0, dut);
    wait (core_watched);
    $asserton(0, dut);
  end

  // SEQUENCE
  initial begin
    logic [31:0] rdata;
    logic        slverr;
    outcome_t    outcome;

    // Every input starts unknown. The resets and the test pins are driven
    // first, the valids and selects go idle during the reset, and the data
    // inputs stay unknown until the release.
    {rst_n, presetn, scan_en, scan_mode, scan_in} = 'x;
    {eq_valid, eq_sample, eq_ta, dr_ready} = 'x;
    {ls_in_valid, ls_in_state} = 'x;
    {fmt_relock_req, fmt_pattern_valid, fmt_pattern, fmt_abort} = 'x;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = 'x;

    // POWER-UP
    #20.3;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;

    #20.1;
    {eq_valid, eq_ta, dr_ready, ls_in_valid} = '0;
    {fmt_relock_req, fmt_pattern_valid, fmt_abort} = '0;
    apb_idle();

    #20.2;
    rst_n = 1'b1;
    presetn = 1'b1;
    traffic = 1'b1;
    fork
      apb_read(ADDR_ID, ID_VALUE, 1'b1);
      begin
        repeat (3) @(posedge clk);
        core_watched = 1'b1;
      end
      begin
        repeat (3) @(posedge pclk);
        apb_watched = 1'b1;
      end
    join
    take_census("after power-up");
    apb_read(ADDR_ID, ID_VALUE, 1'b0);

    // CORE RESET ALONE
    // rst_n falls just after the setup phase of a write, while the request
    // crosses to the core, and a read is made during the reset. The write
    // leaves no trace after the release in either outcome.
    start_recovery();
    repeat (REPLAY_CYCLES) @(negedge clk);
    phase = "rst_n alone";
    fork
      apb_write(ADDR_PENALTY, PENALTY_WRITTEN, 1'b1);
      begin
        @(posedge pclk);
        #0.7;
        rst_n = 1'b0;
      end
    join
    apb_read(ADDR_MARGIN, MARGIN_RESET, 1'b1, 1'b1);
    #3.7;
    rst_n = 1'b1;
    apb_read(ADDR_ID, ID_VALUE, 1'b1);
    take_census("after rst_n alone");
    apb_read(ADDR_PENALTY, PENALTY_RESET, 1'b0);
    apb_write(ADDR_PENALTY, PENALTY_WRITTEN);

    // APB RESET ALONE
    // presetn falls one cycle into a read whose request the core may already
    // have taken. The first read after the release must not see its answer,
    // and the core keeps its configuration.
    phase = "between resets";
    if (results != 0) begin
      fault("a recovery cut by rst_n gave a result");
    end
    start_recovery();
    repeat (REPLAY_CYCLES) @(negedge clk);
    phase = "presetn alone";
    fork
      apb_transfer(1'b0, ADDR_MARGIN, '0, rdata, slverr, outcome);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #0.9;
        presetn = 1'b0;
      end
    join
    if (outcome != CUT) begin
      fault("the read was not cut by presetn");
    end
    #23.1;
    presetn = 1'b1;
    apb_read(ADDR_ID, ID_VALUE, 1'b0);
    take_census("after presetn alone");
    apb_read(ADDR_PENALTY, PENALTY_WRITTEN, 1'b0);

    repeat (SETTLE_CYCLES) @(posedge pclk);
    take_census("at the end");
    if (results != 1) begin
      fault($sformatf("%0d results from the recovery that runs through presetn", results));
    end
    if (gates_found != CLOCK_GATES) begin
      fault($sformatf("%0d clock gates checked instead of %0d", gates_found, CLOCK_GATES));
    end
    if (faults == 0) begin
      $display("reset_x: every control output known after power-up, rst_n alone and presetn alone");
    end else begin
      $error("reset_x: %0d faults", faults);
    end
    $finish;
  end

endmodule
