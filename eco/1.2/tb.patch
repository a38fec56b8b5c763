--- a/tb/rdc_tb.sv
+++ b/tb/rdc_tb.sv
@@ -15,7 +15,7 @@
   localparam int GUARD_WORDS = 4096 - OVERRUN_GUARD;
   localparam int LATE_WORDS = 4032;                    // words from s0/4 to the word taken in T_x
   localparam real OFFSET_TOLERANCE = 0.125;            // samples, for the fitted offset at the field centre
-  localparam logic [31:0] ID_VALUE = 32'h52444310 + W; // REV 1
+  localparam logic [31:0] ID_VALUE = 32'h52444320 + W; // REV 2
   localparam int DROP_COUNT_DELAY = 4;                 // a word taken in cycle T and dropped is counted in T+4
   localparam int PCLK_PS = 5000;
 
@@ -290,6 +290,7 @@
   bit  request_without_word;
   int  abort_word;                                     // abort with this word, -1 for none
   bit  abort_now;
+  int  abort_cycle;                                    // abort in this cycle, -1 for none
   int  pattern_delay;                                  // cycles from the request to the first byte
   int  pattern_pct;
   bit  pattern_hold;                                   // keep offering beyond the field
@@ -369,6 +370,8 @@
   // STICKY STATUS AS THE CORE MUST HOLD IT
   bit          status_failed;
   bit          status_late;
+  bit          status_aborted;
+  int          aborted_cycle;                         // first cycle of the last winning abort's ABORTED
 
   // EXPECTED LEVELS
   // Planned levels of fmt_defect and fmt_busy by cycle, 2 where either is right.
@@ -439,11 +442,12 @@
     busy_expect = 0;
     status_failed = 0;
     status_late = 0;
+    status_aborted = 0;
     config_reset();
   endfunction
 
   function automatic logic [31:0] sticky_status();
-    return {27'h0, status_late, status_failed, 3'b000};
+    return {26'h0, status_aborted, status_late, status_failed, 3'b000};
   endfunction
 
   // ------------------------------------------------------------------
@@ -682,6 +686,21 @@
     return (rec_s0 + whole - 1) >>> 2;
   endfunction
 
+  // Cycle of the pulse that ends the running recovery, -1 while unknown.
+  // T_out is 15 cycles to the first beat and 43 from the last gap beat, or
+  // from the cycle before field beat 0.
+  function automatic int end_pulse_cycle();
+    if (!rec_on)
+      return -1;
+    if (rec_early_fail)
+      return rec_cycle + 7;
+    if (rec_late)
+      return rec_t_x + 3;
+    if (rec_t_s >= 0)
+      return rec_t_s + 15 + rec_n_gap - 1 + 43;
+    return -1;
+  endfunction
+
   // ------------------------------------------------------------------
   // CHECKS OF A FINISHED RECOVERY
   function automatic bit state_matches(int candidate, int n_out, bit accepted_seen, logic [2:0] slip_seen,
@@ -902,9 +921,10 @@
         request_without_word = 0;
       end
     end
-    if (abort_now) begin
+    if (abort_now || t == abort_cycle) begin
       fmt_abort = 1'b1;
       abort_now = 0;
+      abort_cycle = -1;
     end
     if (reset_noise && !core_on) begin
       fmt_relock_req = 1'b1;
@@ -912,14 +932,21 @@
     end
 
     // An abort closes what is open and wins over a request in the same cycle.
+    // In the cycle before an ending pulse it only lowers fmt_defect a cycle
+    // early, and in the pulse cycle the recovery has already ended here.
     if (fmt_abort && core_on) begin
-      if (rec_on) begin
+      if (rec_on && t == end_pulse_cycle() - 1) begin
+        last_abort_cycle = t;
+        defect_plan[t + 1] = 0;
+      end else if (rec_on) begin
         last_abort_cycle = t;
         close_recovery(t + 1);
         if (t >= rec_cycle + 3) begin
           defect_plan[t + 1] = 0;
           busy_plan[t + 3] = 0;
           ready_quiet_until = t + 1;
+          status_aborted = 1;
+          aborted_cycle = t + 3;
         end else begin
           for (int c = t + 1; c <= t + 3; c++) begin
             busy_plan[c] = 2;
@@ -1168,6 +1195,8 @@
         close_recovery(t - 1);
         return;
       end
+      if (t != end_pulse_cycle())
+        fail($sformatf("ending pulse in cycle %0d, expected %0d (T_s %0d, %0d gap beats)", t, end_pulse_cycle(), rec_t_s, rec_n_gap));
       finish_recovery(t, fmt_done === 1'b1, fmt_slip, ls_out_state);
       if (last_failed)
         status_failed = 1;
@@ -1335,6 +1364,8 @@
             status_failed = 0;
           if (value[4])
             status_late = 0;
+          if (value[5])
+            status_aborted = 0;
         end
         A_AMP_THRESH: cfg_amp_thresh = value[10:0];
         A_TARGET: cfg_target = value[23:0];
@@ -1476,17 +1507,44 @@
     next_cycle(10);
   endtask
 
-  // Called at a falling pclk edge. rst_n rises just after the last clk edge
-  // before the next rising pclk edge, so that a setup phase driven now is
-  // sampled at the first pclk edge after the release.
-  task automatic release_core_before_pclk();
-    real pclk_rise;
-    pclk_rise = $realtime + 2.5;
-    @(posedge clk);
-    while ($realtime + period_ns + 0.15 < pclk_rise)
+  // Called before the falling pclk edge at which a setup phase is driven.
+  // rst_n rises 100 ps after a clk edge, so that lead - 1 clk edges fall
+  // between the release and the next rising pclk edge, which samples that
+  // setup phase. The edge times are read into variables before any
+  // arithmetic, and the landing is checked. Called at the falling edge
+  // itself, a lead above 2 lands only for some phases of the two clocks.
+  task automatic release_core_before_pclk(int lead = 1);
+    real edge_time;
+    longint pclk_next_ps;
+    int release_cycle;
+    int rises;
+    pclk_next_ps = longint'(pclk_rise_time / 1ps) + PCLK_PS;
+    do begin
       @(posedge clk);
+      edge_time = $realtime;
+    end while (longint'(edge_time / 1ps) + longint'(lead * clk_ps) < pclk_next_ps);
     #100ps;
     rst_n = 1'b1;
+    release_cycle = cycle;
+    rises = pclk_rises;
+    while (pclk_rises == rises)
+      @(negedge pclk);
+    if (pclk_rises != rises + 1 || pclk_rise_cycle - release_cycle != lead - 1)
+      fail($sformatf("core reset released %0d clk edges before pclk edge %0d, aimed at %0d edges before edge %0d",
+                     pclk_rise_cycle - release_cycle, pclk_rises, lead - 1, rises + 1));
+  endtask
+
+  // A transfer whose setup phase is sampled at the first pclk edge after
+  // rst_n rises, lead - 1 clk edges after the release. Starting just after a
+  // rising pclk edge leaves room for a lead of up to 5.
+  task automatic transfer_at_core_release(input bit write, input logic [11:0] address, input logic [31:0] wdata,
+                                          input int lead, output logic [31:0] rdata, output bit slverr, output bit ok);
+    @(posedge pclk);
+    #1ps;
+    fork
+      apb_transfer_on_pclk(write, address, wdata, rdata, slverr, ok);
+      release_core_before_pclk(lead);
+    join
   endtask
 
   // Schedules an asperity of the given words and a request, both relative to now.
@@ -2060,13 +2118,20 @@
   // running. Each release is followed by a write whose setup phase is sampled
   // at the first pclk edge after rst_n rises, and by a word, a request and
   // pattern bytes in the first clk cycle in which the core takes inputs.
+  // That pclk edge comes 0 to 4 clk edges after the release. Up to one edge
+  // it lies within the two cycles of the core's reset synchronizer, so the
+  // write must end with pslverr; later either answer is allowed.
   task automatic core_reset_in_transfers();
     logic [31:0] value;
     bit slverr;
     bit ok;
     bit write;
     int first_errors;
+    int lead;
+    int done_by_lead[1:5];
     first_errors = 0;
+    foreach (done_by_lead[i])
+      done_by_lead[i] = 0;
     reset_noise = 1;
     for (int trial = 0; trial < 12; trial++) begin
       write = (trial % 2 == 0);
@@ -2092,18 +2157,17 @@
       ta_from.push_back(0);
       ta_to.push_back(1);
       request_word = 0;
-      fork
-        apb_transfer_on_pclk(1, A_PENALTY, 300 + trial, value, slverr, ok);
-        begin
-          @(negedge pclk);
-          release_core_before_pclk();
-        end
-      join
+      lead = 1 + trial % 5;
+      transfer_at_core_release(1, A_PENALTY, 300 + trial, lead, value, slverr, ok);
       next_cycle();
       if (!ok)
         fail("APB write at the first pclk edge after the core reset never completed");
       if (slverr)
         first_errors++;
+      else
+        done_by_lead[lead]++;
+      if (ok && !slverr && lead <= 2)
+        fail($sformatf("APB write sampled %0d clk edges after the core reset rose was done, expected pslverr", lead - 1));
       apb_expect(A_PENALTY, slverr ? 32'd64 : 300 + trial, "PENALTY after a write at the first pclk edge after the core reset");
       apb_expect(A_MARGIN, 32'd16, "MARGIN after the core reset");
       wait_recovery_end();
@@ -2115,7 +2179,8 @@
     reset_noise = 0;
     apb_write(A_PENALTY, 64);
     apb_write(A_MARGIN, 16);
-    $display("NOTE core reset in transfers: %0d of 12 writes at the first pclk edge ended with pslverr", first_errors);
+    $display("NOTE core reset in transfers: %0d of 12 writes at the first pclk edge ended with pslverr; done with 0 to 4 clk edges after the release: %0d %0d %0d %0d %0d",
+             first_errors, done_by_lead[1], done_by_lead[2], done_by_lead[3], done_by_lead[4], done_by_lead[5]);
   endtask
 
   // APB reset alone at points spread over a transfer, with the core running.
@@ -2822,11 +2887,16 @@
     latency = effect - setup_cycle;
   endtask
 
-  // A write of 1 to FAILED (early fail) or to FAILED and LATE (late fail),
-  // aimed at the cycle in which the failure sets the bits (offset 0) or at
-  // the cycle after (offset 1). The latency is measured before and after
-  // the aimed write, and an attempt whose two measures differ is repeated.
-  task automatic status_race(bit late_kind, int offset);
+  // A write of 1 to FAILED (early fail), to FAILED and LATE (late fail) or
+  // to ABORTED (an abort in T+3 of a request without a defect), aimed at
+  // the cycle in which the end sets the bits (offset 0) or at the cycle
+  // after (offset 1). The latency is measured before and after the aimed
+  // write, and an attempt whose two measures differ is repeated.
+  localparam int RACE_EARLY = 0;
+  localparam int RACE_LATE = 1;
+  localparam int RACE_ABORT = 2;
+
+  task automatic status_race(int kind, int offset);
     int spacing;
     int first_edge;
     int aimed_edge;
@@ -2837,6 +2907,7 @@
     int effect;
     int event_word;
     int event_cycle;
+    int set_cycle;
     int first_word;
     logic [31:0] clear;
     logic [31:0] rdata;
@@ -2844,15 +2915,34 @@
     bit ok;
     bit measured;
     bit done;
+    bit on_time;
     string what;
+    string end_what;
+    string aim;
+    string outcome;
     spacing = near_phase_edges();
-    clear = late_kind ? 32'h18 : 32'h08;
-    what = $sformatf("write of %h %s the %s fail sets it", clear, offset == 0 ? "in the cycle in which" : "one cycle after",
-                     late_kind ? "late" : "early");
+    case (kind)
+      RACE_EARLY: begin
+        clear = 32'h08;
+        end_what = "early fail";
+      end
+      RACE_LATE: begin
+        clear = 32'h18;
+        end_what = "late fail";
+      end
+      default: begin
+        clear = 32'h20;
+        end_what = "abort";
+      end
+    endcase
+    aim = "in the cycle in which";
+    if (offset != 0)
+      aim = "one cycle after";
+    what = $sformatf("write of %h %s the %s sets it", clear, aim, end_what);
     done = 0;
     for (int attempt = 0; attempt < 4 && !done; attempt++) begin
       // The word of T_x waits until the aimed cycle is known.
-      if (late_kind) begin
+      if (kind == RACE_LATE) begin
         wait_clean_snapshot();
         first_word = n_words + 4;
         ta_from.push_back(first_word);
@@ -2874,13 +2964,25 @@
       aimed_edge = first_edge + spacing;
       aimed_cycle = cycle_of_edge(aimed_edge);
       effect = aimed_cycle + first_latency;
-      if (!late_kind) begin
+
+      // Early fail and abort: the request's word waits for the aimed cycle.
+      // The measured cycle is that of the drop the write meets, which is
+      // one before the first cycle in which a bit set at the same edge
+      // reads 1: T+7 for FAILED of an early fail, T_x + 3 for a late fail
+      // and A+2 for ABORTED.
+      if (kind != RACE_LATE) begin
         event_word = n_words + 4;
         request_word = event_word;
         hold_word = event_word;
       end
-      event_cycle = effect - offset - (late_kind ? 3 : 7);
+      case (kind)
+        RACE_EARLY: event_cycle = effect - offset - 7;
+        RACE_LATE: event_cycle = effect - offset - 3;
+        default: event_cycle = effect - offset - 5;
+      endcase
       hold_until = event_cycle;
+      if (kind == RACE_ABORT)
+        abort_cycle = event_cycle + 3;
       if (event_cycle < cycle + (event_word - n_words) + 2) begin
         fail($sformatf("bench schedule: %s comes too late for cycle %0d", what, event_cycle));
         return;
@@ -2897,7 +2999,12 @@
       pattern_last_word = -1;
       ta_from.delete();
       ta_to.delete();
-      if (late_kind ? (rec_t_x != event_cycle || !last_late) : (rec_cycle != event_cycle || !rec_early_fail))
+      case (kind)
+        RACE_EARLY: on_time = rec_cycle == event_cycle && rec_early_fail;
+        RACE_LATE: on_time = rec_t_x == event_cycle && last_late;
+        default: on_time = rec_cycle == event_cycle && last_abort_cycle == event_cycle + 3 && aborted_cycle == effect - offset + 1;
+      endcase
+      if (!on_time)
         fail($sformatf("bench schedule: %s did not come in cycle %0d", what, event_cycle));
       next_cycle(20);
 
@@ -2907,18 +3014,27 @@
       if (second_latency != first_latency || setup_cycle != aimed_cycle) begin
         note($sformatf("%s: write latency %0d before and %0d after, setup phase in cycle %0d for %0d, attempt repeated",
                        what, first_latency, second_latency, setup_cycle, aimed_cycle));
-        apb_write(A_STATUS, 32'h18);
+        apb_write(A_STATUS, clear);
         continue;
       end
       done = 1;
 
-      // The failure wins over a clear in its own cycle.
-      status_failed = (offset == 0);
-      status_late = late_kind && (offset == 0);
+      // The end wins over a clear in its own cycle.
+      if (kind == RACE_ABORT) begin
+        status_aborted = (offset == 0);
+        set_cycle = event_cycle + 6;
+      end else begin
+        status_failed = (offset == 0);
+        status_late = kind == RACE_LATE && (offset == 0);
+        set_cycle = event_cycle + (kind == RACE_LATE ? 4 : 8);
+      end
       apb_expect(A_STATUS, sticky_status() | 32'h1, what);
-      $display("NOTE %s: write in cycle %0d, bits set at the end of cycle %0d, STATUS %s", what, effect,
-               event_cycle + (late_kind ? 3 : 7), offset == 0 ? "keeps them" : "cleared");
-      apb_write(A_STATUS, 32'h18);
+      outcome = "cleared";
+      if (offset == 0)
+        outcome = "keeps them";
+      $display("NOTE %s: write takes effect in cycle %0d, the bits are set in cycle %0d, STATUS %s", what, effect,
+               set_cycle, outcome);
+      apb_write(A_STATUS, clear);
     end
     if (!done)
       fail($sformatf("%s: no attempt had the same write latency before and after", what));
@@ -2951,7 +3067,7 @@
     apb_write(A_STATUS, 32'h8);
     expect_status(0, "STATUS after clearing FAILED");
 
-    // Aborts set no bit
+    // Aborts set ABORTED alone
     late_recovery(1, "abort in the cycle after T_x");
     expect_status(0, "STATUS after an abort of a late pattern");
     wait_clean_snapshot();
@@ -3029,10 +3145,10 @@
     set_irq_enables(1, 0);
     expect_status(1, "OVERRUN with IRQ_EN set");
     set_irq_enables(0, 1);
-    status_race(0, 0);
-    status_race(0, 1);
-    status_race(1, 0);
-    status_race(1, 1);
+    status_race(RACE_EARLY, 0);
+    status_race(RACE_EARLY, 1);
+    status_race(RACE_LATE, 0);
+    status_race(RACE_LATE, 1);
     expect_status(1, "STATUS after the aimed writes");
     stream_on = 0;
     next_cycle(20);
@@ -3098,7 +3214,9 @@
     expect_status(0, "STATUS after the core reset");
 
     // The same with both bits set, a defect and its request in the first
-    // core cycle, and a write of FAIL_IRQ_EN at the first pclk edge
+    // core cycle, and a write of FAIL_IRQ_EN at the first pclk edge. That
+    // edge comes four clk edges after the release, past the synchronizer,
+    // so that the write may be done.
     wait_words(n_words + 300);
     set_irq_enables(1, 1);
     late_recovery(-1, "late fail before the core reset");
@@ -3109,13 +3227,7 @@
     ta_from.push_back(0);
     ta_to.push_back(1);
     request_word = 0;
-    fork
-      apb_transfer_on_pclk(1, A_CTRL, ctrl_value(0, 0, 0, 1), value, slverr, ok);
-      begin
-        @(negedge pclk);
-        release_core_before_pclk();
-      end
-    join
+    transfer_at_core_release(1, A_CTRL, ctrl_value(0, 0, 0, 1), 5, value, slverr, ok);
     next_cycle();
     if (!ok)
       fail("CTRL write at the first pclk edge after the core reset never completed");
@@ -3135,6 +3247,475 @@
   endtask
 
   // ------------------------------------------------------------------
+  // STICKY BITS AGAINST fmt_busy
+  // A read returns STATUS as it stood in one cycle, and every sticky bit is
+  // set in the first cycle in which fmt_busy is low. Reads are set up at
+  // pclk edges of one phase against clk, so that the cycle in which the
+  // core reads lies a fixed number of cycles after the setup phase. The end
+  // of a recovery is then moved one cycle at a time across that read: a read
+  // that shows STATUS bit 1 low must show the new sticky bits, and one that
+  // shows it high the old ones.
+  localparam int END_EARLY = 0;                        // request without a defect, fails in T+7
+  localparam int END_PATTERN = 1;                      // pattern held back until the abort
+  localparam int END_FIELD = 2;                        // word of T_b held back until the abort
+  localparam int END_REPLAY = 3;                       // replay that is accepted
+  localparam int END_ERASED = 4;                       // replay of an erased field, not accepted
+  localparam int END_LATE = 5;                         // last pattern byte after T_x
+  localparam int ABORT_NONE = -1;
+  localparam int ABORT_IN_REPLAY = 1000;               // in T_s + 20, inside the gap beats
+
+  int sweep_edge;                                      // a setup edge of the chosen phase
+  int sweep_spacing;
+  int sweep_lag;                                       // reads with the end this many cycles after the setup phase or fewer see it
+  int sweep_phase_min;
+  int sweep_phase_max;
+
+  function automatic string end_name(int kind, int abort_back);
+    string name;
+    case (kind)
+      END_EARLY: name = "early fail";
+      END_PATTERN: name = "wait for the pattern";
+      END_FIELD: name = "wait for the field";
+      END_REPLAY: name = "accepted replay";
+      END_ERASED: name = "replay of an erased field";
+      default: name = "late pattern";
+    endcase
+    if (abort_back == ABORT_IN_REPLAY)
+      return {name, ", abort in the gap beats"};
+    if (abort_back >= 0 && kind != END_PATTERN && kind != END_FIELD)
+      return $sformatf("%s, abort %0d cycles before the pulse", name, abort_back);
+    if (abort_back >= 0)
+      return {name, ", abort"};
+    return name;
+  endfunction
+
+  // Bits that the end sets: ABORTED for an abort that wins, else those of the pulse.
+  function automatic logic [31:0] end_bits(int kind, int abort_back);
+    if (kind == END_PATTERN || kind == END_FIELD || abort_back >= 2)
+      return 32'h20;
+    case (kind)
+      END_EARLY, END_ERASED: return 32'h08;
+      END_LATE: return 32'h18;
+      default: return 32'h00;
+    endcase
+  endfunction
+
+  function automatic int edge_phase_ps(int edge_number);
+    longint edge_ps;
+    edge_ps = longint'(pclk_rise_time / 1ps) + longint'(edge_number - pclk_rises) * PCLK_PS;
+    return int'((edge_ps - longint'(clk_rise_time / 1ps)) % clk_ps);
+  endfunction
+
+  // The phase drifts by a few ps from one chosen edge to the next, so the
+  // first edge is taken early in the clk cycle and the drift runs forward.
+  task automatic sweep_start();
+    int drift;
+    sweep_spacing = near_phase_edges();
+    drift = (sweep_spacing * PCLK_PS) % clk_ps;
+    sweep_edge = pclk_rises + 2;
+    if (drift > clk_ps / 2)
+      while (edge_phase_ps(sweep_edge) < clk_ps * 17 / 20 || edge_phase_ps(sweep_edge) > clk_ps * 19 / 20)
+        sweep_edge++;
+    else
+      while (edge_phase_ps(sweep_edge) < clk_ps / 20 || edge_phase_ps(sweep_edge) > clk_ps * 3 / 20)
+        sweep_edge++;
+    sweep_phase_min = clk_ps;
+    sweep_phase_max = 0;
+    sweep_lag = -1;
+  endtask
+
+  // First edge of the phase whose cycle, plus d, reaches at least end_cycle
+  function automatic int sweep_edge_for(int end_cycle, int d);
+    int edge_number;
+    edge_number = sweep_edge;
+    while (cycle_of_edge(edge_number) + d < end_cycle)
+      edge_number += sweep_spacing;
+    return edge_number;
+  endfunction
+
+  // One recovery whose fmt_busy falls in cycle F = (cycle of the setup edge) + d,
+  // with a STATUS read set up at that edge. Returns bit 1 of the read.
+  task automatic end_trial(int kind, int abort_back, int d, output bit busy_seen);
+    string what;
+    logic [31:0] clear;
+    logic [31:0] bits_before;
+    logic [31:0] bits_after;
+    logic [31:0] value;
+    logic [31:0] seen;
+    bit slverr;
+    bit ok;
+    int edge_number;
+    int edge_cycle;
+    int first_low;
+    int event_word;
+    int event_cycle;
+    int first_word;
+    int delay;
+    int phase;
+    int limit;
+    bit aborted;
+    what = $sformatf("%s, end %0d cycles after the read's setup phase", end_name(kind, abort_back), d);
+    aborted = (kind == END_PATTERN || kind == END_FIELD || abort_back >= 2);
+
+    // The bits that this end sets are cleared beforehand, and ABORTED also
+    // before an end with a pulse. The others are kept, so that the read
+    // shows the end leaving them.
+    clear = end_bits(kind, abort_back);
+    if (!aborted)
+      clear |= 32'h20;
+    if ((sticky_status() & clear) != 0)
+      apb_write(A_STATUS, clear);
+    bits_before = sticky_status();
+
+    // Recovery up to the point from which its end can be placed
+    if (kind != END_EARLY)
+      wait_clean_snapshot();
+    case (kind)
+      END_EARLY: begin
+        // The request's word waits for its cycle.
+        delay = (abort_back >= 2) ? 10 - abort_back : 8;
+        event_word = n_words + 4;
+        request_word = event_word;
+        hold_word = event_word;
+        hold_until = 32'h7fff_ffff;
+        limit = cycle + 12 + delay;
+      end
+      END_PATTERN: begin
+        pattern_delay = 1000000;
+        defect_and_request(4, 1, 20, 0.0);
+        wait_words(n_words + 25);
+        limit = cycle + 8;
+      end
+      END_FIELD: begin
+        defect_and_request(4, 1, 20, 0.0);
+        wait_recovery_start();
+        hold_word = (rec_field_start >> 2) + T_B_WORDS - 1;
+        hold_until = 32'h7fff_ffff;
+        wait_words(hold_word);
+        limit = cycle + 8;
+      end
+      END_REPLAY, END_ERASED: begin
+        if (kind == END_REPLAY) begin
+          expect_result(1, 0);
+          defect_and_request(4, 6, 20, 0.0);
+        end else begin
+          expect_result(0, 1);
+          defect_and_request(4, 45, 10, 0.0);
+        end
+        wait_recovery_start();
+        hold_word = (rec_field_start >> 2) + T_B_WORDS - 1;
+        hold_until = 32'h7fff_ffff;
+        wait_words(hold_word);
+        // T_s = T_b + 8 and T_out = T_s + 57 + N_gap
+        if (abort_back == ABORT_IN_REPLAY)
+          delay = 8 + 20 + 3;
+        else if (abort_back >= 2)
+          delay = 8 + 57 + rec_n_gap - abort_back + 3;
+        else
+          delay = 8 + 57 + rec_n_gap + 1;
+        limit = cycle + 4 + delay;
+      end
+      default: begin
+        first_word = n_words + 4;
+        ta_from.push_back(first_word);
+        ta_to.push_back(first_word + 1);
+        request_word = first_word + 20;
+        event_word = first_word + LATE_WORDS;
+        pattern_last_word = event_word + 2;
+        hold_word = event_word;
+        hold_until = 32'h7fff_ffff;
+        delay = 4;
+        limit = cycle + event_word - n_words + 8 + delay;
+      end
+    endcase
+
+    // Setup edge, and the end placed against it
+    edge_number = sweep_edge_for(limit, d);
+    edge_cycle = cycle_of_edge(edge_number);
+    first_low = edge_cycle + d;
+    event_cycle = first_low - delay;
+    case (kind)
+      END_PATTERN, END_FIELD: abort_cycle = first_low - 3;
+      END_EARLY: begin
+        hold_until = event_cycle;
+        if (abort_back >= 0)
+          abort_cycle = event_cycle + 7 - abort_back;
+      end
+      END_REPLAY, END_ERASED: begin
+        hold_until = event_cycle;
+        if (abort_back == ABORT_IN_REPLAY)
+          abort_cycle = event_cycle + 8 + 20;
+        else if (abort_back >= 0)
+          abort_cycle = event_cycle + 65 + rec_n_gap - abort_back;
+      end
+      default: begin
+        hold_until = event_cycle;
+        if (abort_back >= 0)
+          abort_cycle = event_cycle + 3 - abort_back;
+      end
+    endcase
+    phase = edge_phase_ps(edge_number);
+    if (phase < sweep_phase_min)
+      sweep_phase_min = phase;
+    if (phase > sweep_phase_max)
+      sweep_phase_max = phase;
+
+    wait_setup_edge(edge_number);
+    apb_transfer_now(0, A_STATUS, 32'h0, value, slverr, ok);
+    next_cycle();
+    if (!ok || slverr || apb_setup_cycle != edge_cycle)
+      fail($sformatf("bench schedule: %s: read set up in cycle %0d for %0d, pslverr %b, complete %b",
+                     what, apb_setup_cycle, edge_cycle, slverr, ok));
+    wait_recovery_end();
+    hold_word = -1;
+    pattern_delay = 0;
+    pattern_last_word = -1;
+    abort_cycle = -1;
+    ta_from.delete();
+    ta_to.delete();
+    rec_truth = 0;
+    bits_after = sticky_status();
+
+    // The end came where it was placed.
+    if (aborted ? aborted_cycle != first_low : last_out_cycle + 1 != first_low)
+      fail($sformatf("bench schedule: %s: fmt_busy low from cycle %0d, placed at %0d", what,
+                     aborted ? aborted_cycle : last_out_cycle + 1, first_low));
+    if ((bits_after & ~bits_before) != end_bits(kind, abort_back))
+      fail($sformatf("bench schedule: %s: the bench set %h, expected %h", what, bits_after & ~bits_before, end_bits(kind, abort_back)));
+    if (kind == END_REPLAY && !aborted && !last_accepted)
+      fail($sformatf("bench schedule: %s was not accepted", what));
+
+    // The read saw the old bits with fmt_busy high and the new ones with it low.
+    busy_seen = value[1];
+    seen = value & 32'h38;
+    if (seen !== (busy_seen ? bits_before : bits_after))
+      fail($sformatf("%s: STATUS %h read with busy %b, sticky bits expected %h", what, value, busy_seen, busy_seen ? bits_before : bits_after));
+    if (sweep_lag >= 0 && busy_seen !== (d > sweep_lag))
+      fail($sformatf("%s: STATUS %h shows busy %b, expected %b from the read's cycle", what, value, busy_seen, d > sweep_lag));
+    // OVERRUN is judged elsewhere while the drain is held.
+    apb_read(A_STATUS, value);
+    if ((value & ~32'h1) !== sticky_status() || (!drops_allowed && value[0]))
+      fail($sformatf("%s: STATUS %h afterwards, expected %h", what, value, sticky_status()));
+    check_last_result(what);
+  endtask
+
+  // Reads in the first cycle with fmt_busy low and in the cycle before
+  task automatic end_bracket(int kind, int abort_back);
+    bit busy_seen;
+    end_trial(kind, abort_back, sweep_lag, busy_seen);
+    end_trial(kind, abort_back, sweep_lag + 1, busy_seen);
+  endtask
+
+  // The lag is found with aborts while the pattern is held back: the read
+  // sees the end for every d up to it and fmt_busy high beyond.
+  task automatic find_sweep_lag();
+    bit busy_seen;
+    bit busy_last;
+    int transitions;
+    int lag;
+    transitions = 0;
+    lag = -1;
+    busy_last = 0;
+    for (int d = 0; d <= 10; d++) begin
+      end_trial(END_PATTERN, 0, d, busy_seen);
+      if (busy_seen != busy_last)
+        transitions++;
+      if (!busy_seen)
+        lag = d;
+      busy_last = busy_seen;
+    end
+    if (transitions != 1 || lag < 0 || lag >= 10)
+      fail($sformatf("reads swept over an abort: %0d changes of STATUS bit 1, last low at %0d", transitions, lag));
+    sweep_lag = lag;
+    $display("NOTE STATUS reads show the end of a recovery up to %0d cycles after the setup phase", sweep_lag);
+  endtask
+
+  // ------------------------------------------------------------------
+  // ABORTED RECOVERIES
+  // A request that the abort in its own cycle or one of the next two
+  // drops, with or without a defect open
+  task automatic dropped_request(int after, bit with_defect, string what);
+    int first_word;
+    first_word = n_words + 4;
+    if (with_defect) begin
+      ta_from.push_back(first_word);
+      ta_to.push_back(first_word + 1);
+    end
+    request_word = first_word + 10;
+    if (after == 0) begin
+      abort_word = first_word + 10;
+      wait_words(first_word + 12);
+      if (rec_on)
+        fail($sformatf("bench schedule: %s started a recovery", what));
+    end else begin
+      wait_recovery_start();
+      abort_cycle = rec_cycle + after;
+      next_cycle(after + 2);
+    end
+    next_cycle(10);
+    ta_from.delete();
+    ta_to.delete();
+    if (rec_on || defect_open)
+      fail($sformatf("%s left a recovery or a defect", what));
+    apb_expect(A_STATUS, sticky_status(), what);
+  endtask
+
+  // The stream keeps its timing phase, so that the interpolation position
+  // stays within the replay's exact range over this long run.
+  task automatic test_aborted_status();
+    logic [31:0] value;
+    bit slverr;
+    bit ok;
+    int first_word;
+    bring_up();
+    set_loop(0.0, 0.0, 0.2, 1.0);
+    aim_offset(0.6, 400);
+    stream_on = 1;
+    wait_words(300);
+    expect_status(0, "STATUS after power-on");
+    check_last_result("LAST_RESULT after power-on");
+
+    // Every bit set first, so that each end below shows the bits it leaves
+    late_recovery(-1, "late fail");
+    sweep_start();
+    find_sweep_lag();
+
+    // Aborts that win, read in the first cycle with fmt_busy low and the
+    // cycle before. FAILED, LATE and LAST_RESULT keep the late fail.
+    end_bracket(END_EARLY, 4);
+    end_bracket(END_EARLY, 3);
+    end_bracket(END_EARLY, 2);
+    end_bracket(END_FIELD, 0);
+    end_bracket(END_REPLAY, ABORT_IN_REPLAY);
+    end_bracket(END_REPLAY, 10);
+    end_bracket(END_REPLAY, 2);
+    end_bracket(END_ERASED, 2);
+    end_bracket(END_LATE, 2);
+
+    // Ends with a pulse leave ABORTED, with an abort in the cycle before
+    // the pulse or in the pulse cycle
+    end_bracket(END_EARLY, ABORT_NONE);
+    end_bracket(END_ERASED, ABORT_NONE);
+    end_bracket(END_REPLAY, ABORT_NONE);
+    end_bracket(END_LATE, ABORT_NONE);
+    end_bracket(END_REPLAY, 1);
+    end_bracket(END_REPLAY, 0);
+    end_bracket(END_EARLY, 1);
+    end_bracket(END_EARLY, 0);
+    end_bracket(END_LATE, 1);
+    end_bracket(END_LATE, 0);
+    $display("NOTE sweep reads set up %0d to %0d ps after a clk edge", sweep_phase_min, sweep_phase_max);
+
+    // Aborts that change nothing
+    apb_write(A_STATUS, 32'h20);
+    abort_now = 1;
+    next_cycle(5);
+    apb_expect(A_STATUS, sticky_status(), "abort with nothing open");
+    first_word = n_words + 4;
+    ta_from.push_back(first_word);
+    ta_to.push_back(first_word + 1);
+    abort_word = first_word + 6;
+    wait_words(first_word + 12);
+    ta_from.delete();
+    ta_to.delete();
+    if (defect_open)
+      fail("bench schedule: the abort left the defect open");
+    apb_expect(A_STATUS, sticky_status(), "abort of a defect without a recovery");
+    dropped_request(0, 0, "abort and request without a defect in one cycle");
+    dropped_request(0, 1, "abort and request with a defect in one cycle");
+    dropped_request(1, 1, "abort in T+1");
+    dropped_request(2, 0, "abort in T+2");
+    if (status_aborted)
+      fail("bench schedule: an abort that changes nothing set ABORTED in the bench");
+
+    // Writes of 0 and of the other bits keep ABORTED, and a write of bit 5
+    // keeps the others.
+    end_bracket(END_PATTERN, 0);
+    apb_write(A_STATUS, 32'h0);
+    apb_expect(A_STATUS, sticky_status(), "STATUS after writing 0");
+    late_recovery(-1, "late fail beside ABORTED");
+    apb_write(A_STATUS, 32'h20);
+    apb_expect(A_STATUS, 32'h18, "FAILED and LATE after clearing ABORTED");
+    end_bracket(END_PATTERN, 0);
+    apb_write(A_STATUS, 32'h10);
+    apb_expect(A_STATUS, 32'h28, "ABORTED and FAILED after clearing LATE");
+    apb_write(A_STATUS, 32'h08);
+    apb_expect(A_STATUS, 32'h20, "ABORTED after clearing FAILED");
+    apb_write(A_STATUS, 32'h01);
+    apb_expect(A_STATUS, 32'h20, "ABORTED after clearing OVERRUN");
+
+    // No interrupt from ABORTED, with either enable
+    set_irq_enables(0, 0);
+    expect_status(0, "ABORTED with both interrupt enables clear");
+    set_irq_enables(1, 0);
+    expect_status(0, "ABORTED with IRQ_EN set");
+    set_irq_enables(0, 1);
+    expect_status(0, "ABORTED with FAIL_IRQ_EN set");
+    set_irq_enables(1, 1);
+    expect_status(0, "ABORTED with both interrupt enables set");
+    early_fail("early fail beside ABORTED");
+    expect_status(0, "ABORTED and FAILED with FAIL_IRQ_EN set");
+    apb_write(A_STATUS, 32'h08);
+    expect_status(0, "ABORTED alone after clearing FAILED");
+    set_irq_enables(0, 0);
+
+    // Writes aimed at the cycle of an abort, in an overrun. A write of
+    // ABORTED keeps OVERRUN and a write of OVERRUN keeps ABORTED.
+    data_mode = DATA_HASH;
+    drops_allowed = 1;
+    ready_hold_low = 1;
+    wait_words(n_words + 4200);
+    late_recovery(-1, "late fail in the overrun");
+    end_bracket(END_PATTERN, 0);
+    expect_status(1, "ABORTED, FAILED, LATE and OVERRUN");
+    apb_write(A_STATUS, 32'h20);
+    expect_status(1, "OVERRUN, FAILED and LATE after clearing ABORTED");
+    status_race(RACE_ABORT, 0);
+    status_race(RACE_ABORT, 1);
+    end_bracket(END_PATTERN, 0);
+    stream_on = 0;
+    next_cycle(20);
+    apb_write(A_STATUS, 32'h1);
+    expect_status(0, "ABORTED, FAILED and LATE after clearing OVERRUN");
+    apb_write(A_STATUS, 32'h18);
+    ready_hold_low = 0;
+    wait_drain_empty();
+    if (drain_gaps != 1)
+      fail($sformatf("drained stream has %0d gaps, expected one", drain_gaps));
+    stream_on = 1;
+    data_mode = DATA_SIGNAL;
+    wait_words(n_words + 300);
+
+    // APB reset alone keeps ABORTED
+    expect_status(0, "STATUS before the APB reset");
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (6) @(negedge pclk);
+    presetn = 1'b1;
+    apb_transfer_now(0, A_STATUS, 32'h0, value, slverr, ok);
+    next_cycle();
+    if (!ok || slverr || value !== sticky_status())
+      fail($sformatf("STATUS read at the first pclk edge after the APB reset: %h, pslverr %b, complete %b, expected %h",
+                     value, slverr, ok, sticky_status()));
+    expect_status(0, "ABORTED after the APB reset");
+
+    // Core reset alone clears it, with a read at the first pclk edge
+    next_cycle();
+    rst_n = 1'b0;
+    next_cycle(6);
+    transfer_at_core_release(0, A_STATUS, 32'h0, 5, value, slverr, ok);
+    next_cycle();
+    if (!ok || (!slverr && value !== 32'h0))
+      fail($sformatf("STATUS read at the first pclk edge after the core reset: %h, pslverr %b, complete %b", value, slverr, ok));
+    if (status_aborted)
+      fail("bench tracking kept ABORTED over the core reset");
+    expect_status(0, "STATUS after the core reset");
+    $display("NOTE aborted status: the STATUS read at the first pclk edge after the core reset %s",
+             slverr ? "ended with pslverr" : "was done");
+    finish_stream();
+  endtask
+
+  // ------------------------------------------------------------------
   // REQUEST ON THE WORD THAT DROPS THE DEFECT
   // The amplitude detector opens the defect at sample 2 of a word, so g0
   // and s0 differ. A request on word s0/4 + 2,048 wins over the drop and
@@ -3310,6 +3891,7 @@
       "recovery_status": test_recovery_status();
       "drop_request": test_drop_request();
       "phase_step": test_phase_step();
+      "aborted_status": test_aborted_status();
       default: fail({"unknown test ", name});
     endcase
   endtask
@@ -3350,6 +3932,7 @@
     abort_word = -1;
     request_without_word = 0;
     abort_now = 0;
+    abort_cycle = -1;
     pattern_delay = 0;
     pattern_pct = 100;
     pattern_hold = 0;
