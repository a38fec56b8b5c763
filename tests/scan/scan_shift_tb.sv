`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int SHIFTS = 1024;  // longest allowed chain (800) and 224 more bits

  // CLOCKS
  // Both clocks shift at 100 MHz in phase, so one edge moves every chain.
  // They start high so that no edge comes before the first bit.
  logic clk = 1'b1;
  logic pclk = 1'b1;
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // DESIGN
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  rdc dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .pclk              (pclk),
    .presetn           (1'b1),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .eq_valid          (1'b0),
    .eq_sample         (32'd0),
    .eq_ta             (1'b0),
    .dr_valid          (),
    .dr_ready          (1'b0),
    .dr_sample         (),
    .dr_erasure        (),
    .ls_in_valid       (1'b0),
    .ls_in_state       (60'd0),
    .ls_out_valid      (),
    .ls_out_state      (),
    .fmt_relock_req    (1'b0),
    .fmt_pattern_valid (1'b0),
    .fmt_pattern       (8'd0),
    .fmt_abort         (1'b0),
    .fmt_pattern_ready (),
    .fmt_defect        (),
    .fmt_busy          (),
    .fmt_done          (),
    .fmt_slip          (),
    .fmt_fail          (),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'd0),
    .apb_pwdata        (32'd0),
    .apb_prdata        (),
    .apb_pready        (),
    .apb_pslverr       (),
    .apb_irq           ()
  );

  // PATTERNS
  // Each chain gets its own xorshift sequence, so that a chain joined to
  // another is caught as well as a broken one.
  logic [SHIFTS-1:0] pattern [CHAINS];
  logic [SHIFTS-1:0] seen [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e3779b9 ^ (chain * 32'h01000193);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = state[0];
      end
    end
  end

  // SHIFT
  // The output is read before each new bit goes in: after k shifts a chain
  // of L flops shows bit k - L of its pattern, inverted or not.
  initial begin
    scan_in = '0;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        scan_in[chain] = pattern[chain][shift];
      end
    end
    check();
    $finish;
  end

  // CHECK
  // The flops start unknown, so the first known output comes after exactly
  // the chain length in shifts. Every later bit must follow the pattern.
  task automatic check();
    int faults = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int wrong = 0;
      logic inversion;
      for (int shift = 0; shift < SHIFTS && length < 0; shift++) begin
        if (!$isunknown(seen[chain][shift])) begin
          length = shift;
        end
      end
      if (length < 0) begin
        $error("scan_shift: chain %0d stays unknown after %0d shifts", chain, SHIFTS);
        faults++;
        continue;
      end
      if (length == 0) begin
        $error("scan_shift: chain %0d output is known before the first shift, so no flop drives it", chain);
        faults++;
        continue;
      end
      inversion = seen[chain][length] ^ pattern[chain][0];
      for (int shift = length; shift < SHIFTS; shift++) begin
        if (seen[chain][shift] !== (pattern[chain][shift - length] ^ inversion)) begin
          wrong++;
        end
      end
      if (wrong > 0) begin
        $error("scan_shift: chain %0d leaves X after %0d shifts, then %0d of %0d bits differ from its pattern",
               chain, length, wrong, SHIFTS - length);
        faults++;
      end else begin
        $display("scan_shift: chain %0d length %0d inversion %0d", chain, length, inversion);
      end
    end
    if (faults == 0) begin
      $display("scan_shift: %0d chains pass", CHAINS);
    end
  endtask

endmodule
