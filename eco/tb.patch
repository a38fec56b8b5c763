--- a/tb/rdc_tb.sv
+++ b/tb/rdc_tb.sv
@@ -15,6 +15,9 @@
   localparam int GUARD_WORDS = 4096 - OVERRUN_GUARD;
   localparam int LATE_WORDS = 4032;                    // words from s0/4 to the word taken in T_x
   localparam real OFFSET_TOLERANCE = 0.125;            // samples, for the fitted offset at the field centre
+  localparam logic [31:0] ID_VALUE = 32'h52444310 + W; // REV 1
+  localparam int DROP_COUNT_DELAY = 4;                 // a word taken in cycle T and dropped is counted in T+4
+  localparam int PCLK_PS = 5000;
 
   localparam logic [11:0] A_ID = 12'h000;
   localparam logic [11:0] A_CTRL = 12'h004;
@@ -33,6 +36,11 @@
   logic pclk = 1'b0;
   int cycle;
   string test;
+  int clk_ps;
+  real clk_rise_time;                                  // last rising clk edge
+  int pclk_rises;
+  int pclk_rise_cycle;                                 // cycle in which the last rising pclk edge fell
+  real pclk_rise_time;
 
   // The period is rounded to whole picoseconds, and each delay carries a
   // quarter picosecond more, so that simulators that round and simulators
@@ -44,6 +52,7 @@
     void'($value$plusargs("period_ns=%f", period_ns));
     period_ps = int'($floor(period_ns * 1000.0 + 0.5));
     high_ps = period_ps / 2;
+    clk_ps = period_ps;
     forever begin
       #((real'(period_ps - high_ps) + 0.25) * 1ps);
       clk = 1'b1;
@@ -59,8 +68,18 @@
     forever #2500.25ps pclk = ~pclk;
   end
 
-  always @(posedge clk)
+  // The edge times are kept as read. One simulator takes $realtime as a
+  // whole number of ns when it is used directly in arithmetic.
+  always @(posedge clk) begin
     cycle <= cycle + 1;
+    clk_rise_time = $realtime;
+  end
+
+  always @(posedge pclk) begin
+    pclk_rises++;
+    pclk_rise_cycle = cycle;
+    pclk_rise_time = $realtime;
+  end
 
   // DESIGN UNDER TEST
   logic                   rst_n;
@@ -241,6 +260,7 @@
   int          cfg_amp_thresh;
   int          cfg_monitor;
   bit          cfg_irq_en;
+  bit          cfg_fail_irq_en;
   logic [23:0] cfg_target;
   int          cfg_penalty;
   int          cfg_margin;
@@ -251,6 +271,7 @@
     cfg_amp_thresh = 0;
     cfg_monitor = 0;
     cfg_irq_en = 0;
+    cfg_fail_irq_en = 0;
     cfg_target = 24'h102010;
     cfg_penalty = 64;
     cfg_margin = 16;
@@ -275,6 +296,8 @@
   int  pattern_last_word;                              // last byte only once this many words are taken
   bit  reset_noise;                                    // requests, erasures and bytes while the core is in reset
   bit  loop_reports;
+  int  hold_word;                                      // this word is not offered before cycle hold_until
+  int  hold_until;
 
   // TRACKING OF THE STREAM
   rdc_ref      model;
@@ -339,6 +362,13 @@
   int          last_dn;
   int          last_margin;                           // second metric less the best, from the model
   int          last_unerased;
+  int          last_n_out;
+  int          last_n_snap;
+  loop_state_t last_snap;
+
+  // STICKY STATUS AS THE CORE MUST HOLD IT
+  bit          status_failed;
+  bit          status_late;
 
   // EXPECTED LEVELS
   // Planned levels of fmt_defect and fmt_busy by cycle, 2 where either is right.
@@ -407,9 +437,15 @@
     busy_plan.delete();
     defect_expect = 0;
     busy_expect = 0;
+    status_failed = 0;
+    status_late = 0;
     config_reset();
   endfunction
 
+  function automatic logic [31:0] sticky_status();
+    return {27'h0, status_late, status_failed, 3'b000};
+  endfunction
+
   // ------------------------------------------------------------------
   // SNAPSHOT WINDOWS
   function automatic void write_snapshot(int index);
@@ -702,6 +738,9 @@
     last_dn = rec_field_start + FIELD_LEN / 2 - cand_n_snap[chosen];
     last_margin = best.second - best.metric[best.decision + 3];
     last_unerased = best.unerased;
+    last_n_out = n_out;
+    last_n_snap = cand_n_snap[chosen];
+    last_snap = cand_value[chosen];
 
     if (best.n_gap != rec_n_gap)
       fail($sformatf("bench and model disagree on the gap beats: %0d and %0d", rec_n_gap, best.n_gap));
@@ -835,7 +874,7 @@
     fmt_abort = 1'b0;
     take = 0;
     request = 0;
-    if (stream_on && (stream_pct >= 100 || draw(100) < stream_pct)) begin
+    if (stream_on && !(n_words == hold_word && t < hold_until) && (stream_pct >= 100 || draw(100) < stream_pct)) begin
       eq_valid = 1'b1;
       eq_sample = stream_word(n_words);
       foreach (ta_from[i])
@@ -1086,6 +1125,7 @@
         fail($sformatf("recovery of field %0d was to be accepted, but it has no defect or no clean snapshot", rec_field_start));
       if (fmt_fail === 1'b1 && !out_seen && fmt_done !== 1'b1) begin
         last_failed = 1;
+        status_failed = 1;
         last_late = 0;
         last_accepted = 0;
         last_slip = 0;
@@ -1109,6 +1149,8 @@
                        ls_out_valid, fmt_done, fmt_fail, rec_cycle, rec_t_x, rec_t_a));
       last_failed = 1;
       last_late = 1;
+      status_failed = 1;
+      status_late = 1;
       last_accepted = 0;
       last_slip = 0;
       last_fraction = 0;
@@ -1127,6 +1169,8 @@
         return;
       end
       finish_recovery(t, fmt_done === 1'b1, fmt_slip, ls_out_state);
+      if (last_failed)
+        status_failed = 1;
       last_out_cycle = t;
       close_recovery(t - 1);
       busy_plan[t + 1] = 0;
@@ -1186,6 +1230,9 @@
   int apb_timeout;
   int apb_reset_cycles;
   int apb_wait_states;                                 // access-phase edges with pready low, last transfer
+  int apb_setup_cycle;                                 // cycle in which the last setup phase was sampled
+  int apb_setup_edge;
+  int apb_ready_cycle;                                 // cycle in which its pready rose
 
   // The bridge registers leave pready low from the first pclk edge of its reset on.
   always @(negedge pclk) begin
@@ -1237,6 +1284,8 @@
     apb_paddr = address;
     apb_pwdata = wdata;
     @(negedge pclk);
+    apb_setup_cycle = pclk_rise_cycle;
+    apb_setup_edge = pclk_rises;
     apb_penable = 1'b1;
     waited = 0;
     forever begin
@@ -1245,6 +1294,7 @@
         return;
       end
       if (apb_pready === 1'b1) begin
+        apb_ready_cycle = pclk_rise_cycle;
         rdata = apb_prdata;
         slverr = apb_pslverr;
         ok = 1;
@@ -1278,6 +1328,13 @@
           cfg_amp_en = value[0];
           cfg_monitor = value[2:1];
           cfg_irq_en = value[3];
+          cfg_fail_irq_en = value[4];
+        end
+        A_STATUS: begin
+          if (value[3])
+            status_failed = 0;
+          if (value[4])
+            status_late = 0;
         end
         A_AMP_THRESH: cfg_amp_thresh = value[10:0];
         A_TARGET: cfg_target = value[23:0];
@@ -1303,15 +1360,15 @@
       fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
   endtask
 
-  function automatic logic [31:0] ctrl_value(bit amp_en, int monitor, bit irq_en);
-    return {28'h0, irq_en, 2'(monitor), amp_en};
+  function automatic logic [31:0] ctrl_value(bit amp_en, int monitor, bit irq_en, bit fail_irq_en = 0);
+    return {27'h0, fail_irq_en, irq_en, 2'(monitor), amp_en};
   endfunction
 
   // The core changes mode some cycles before pready, so the drain output is
   // not judged and dr_ready is held low until the write has completed.
   task automatic set_monitor(int monitor);
     monitor_switching = 1;
-    apb_write(A_CTRL, ctrl_value(cfg_amp_en, monitor, cfg_irq_en));
+    apb_write(A_CTRL, ctrl_value(cfg_amp_en, monitor, cfg_irq_en, cfg_fail_irq_en));
     next_cycle(2);
     monitor_switching = 0;
   endtask
@@ -1571,8 +1628,8 @@
     logic [31:0] identity;
     power_on(apb_lag);
     apb_read(A_ID, identity);
-    if (identity !== 32'h52444300 + W)
-      fail($sformatf("ID reads %h, expected %h", identity, 32'h52444300 + W));
+    if (identity !== ID_VALUE)
+      fail($sformatf("ID reads %h, expected %h", identity, ID_VALUE));
     $display("FIGURE replay_width %0d", W);
   endtask
 
@@ -1736,8 +1793,8 @@
     wait_words(n_words + 1050);
     request_word = n_words + 3;
     apb_read(A_STATUS, value);
-    if (value !== 32'h6)
-      fail($sformatf("STATUS %h during a recovery, expected 6", value));
+    if (value !== (32'h6 | sticky_status()))
+      fail($sformatf("STATUS %h during a recovery, expected %h", value, 32'h6 | sticky_status()));
     apb_write(A_TARGET, 32'h00142814);
     apb_write(A_PENALTY, 32'd80);
     apb_write(A_MIN_UNERASED, 32'd40);
@@ -1933,7 +1990,7 @@
     ta_to.delete();
     apb_expect(A_TARGET, 32'h00102010, "TARGET after the core reset");
     apb_expect(A_PENALTY, 32'd64, "PENALTY after the core reset");
-    apb_expect(A_STATUS, 32'd0, "STATUS after the core reset");
+    apb_expect(A_STATUS, sticky_status(), "STATUS after the core reset");
 
     // Defects while only a few snapshots are written
     wait_words(100);
@@ -1994,7 +2051,7 @@
     wait_words(150);
     recovery(4, 3, 8, 0.0);
     finish_stream();
-    apb_expect(A_ID, 32'h52444300 + W, "ID in test mode");
+    apb_expect(A_ID, ID_VALUE, "ID in test mode");
     scan_mode = 1'b0;
     next_cycle(5);
   endtask
@@ -2127,7 +2184,7 @@
 
     // Widths
     apb_write(A_CTRL, 32'hFFFF_FFF9);
-    apb_expect(A_CTRL, 32'h9, "CTRL width");
+    apb_expect(A_CTRL, 32'h19, "CTRL width");
     apb_write(A_CTRL, 32'h0);
     apb_write(A_AMP_THRESH, 32'hFFFF_FFFF);
     apb_expect(A_AMP_THRESH, 32'h7FF, "AMP_THRESH width");
@@ -2142,11 +2199,11 @@
 
     // Read-only registers keep their values
     apb_transfer(1, A_ID, 32'h0, value, slverr, ok);
-    apb_expect(A_ID, 32'h52444300 + W, "ID after a write");
+    apb_expect(A_ID, ID_VALUE, "ID after a write");
     apb_transfer(1, A_LAST_RESULT, 32'hFFFF_FFFF, value, slverr, ok);
     apb_expect(A_LAST_RESULT, 32'h0, "LAST_RESULT after a write");
     apb_write(A_STATUS, 32'hFFFF_FFFF);
-    apb_expect(A_STATUS, 32'h0, "STATUS after a write");
+    apb_expect(A_STATUS, sticky_status(), "STATUS after a write");
 
     // Other addresses
     bad = '{12'h01C, 12'h02C, 12'h030, 12'h100, 12'hFFC, 12'h006};
@@ -2394,7 +2451,7 @@
       fail($sformatf("stream resumes at word %0d after the gap, expected %0d", gap_first_after, end_words - GUARD_WORDS));
     $display("NOTE overrun: %0d words taken, %0d dropped, stream resumed at word %0d", end_words, value, gap_first_after);
 
-    apb_expect(A_STATUS, 32'h1, "STATUS after an overrun");
+    apb_expect(A_STATUS, 32'h1 | sticky_status(), "STATUS after an overrun");
     repeat (8) @(negedge pclk);
     if (apb_irq !== 1'b0)
       fail("apb_irq with IRQ_EN clear");
@@ -2403,9 +2460,9 @@
     if (apb_irq !== 1'b1)
       fail("apb_irq low with OVERRUN and IRQ_EN set");
     apb_write(A_STATUS, 32'h0);
-    apb_expect(A_STATUS, 32'h1, "STATUS after writing 0");
+    apb_expect(A_STATUS, 32'h1 | sticky_status(), "STATUS after writing 0");
     apb_write(A_STATUS, 32'h1);
-    apb_expect(A_STATUS, 32'h0, "STATUS after writing 1");
+    apb_expect(A_STATUS, sticky_status(), "STATUS after writing 1");
     repeat (8) @(negedge pclk);
     if (apb_irq !== 1'b0)
       fail("apb_irq still high after OVERRUN was cleared");
@@ -2624,8 +2681,621 @@
     finish_stream();
   endtask
 
-  task automatic run_test();
-    case (test)
+  // ------------------------------------------------------------------
+  // RECOVERY STATUS
+  function automatic bit irq_expected(bit overrun);
+    return (overrun && cfg_irq_en) || ((status_failed || status_late) && cfg_fail_irq_en);
+  endfunction
+
+  // The interrupt is registered in the core and synchronized into pclk, so
+  // it is judged eight pclk cycles after the change.
+  task automatic expect_irq(bit level, string what);
+    repeat (8) @(negedge pclk);
+    if (apb_irq !== level)
+      fail($sformatf("%s: apb_irq is %b, expected %b", what, apb_irq, level));
+    next_cycle();
+  endtask
+
+  task automatic expect_status(bit overrun, string what);
+    apb_expect(A_STATUS, sticky_status() | 32'(overrun), what);
+    expect_irq(irq_expected(overrun), what);
+  endtask
+
+  task automatic set_irq_enables(bit irq_en, bit fail_irq_en);
+    apb_write(A_CTRL, ctrl_value(cfg_amp_en, cfg_monitor, irq_en, fail_irq_en));
+    apb_expect(A_CTRL, ctrl_value(cfg_amp_en, cfg_monitor, irq_en, fail_irq_en), "CTRL with the interrupt enables");
+  endtask
+
+  // A request with no defect open fails early.
+  task automatic early_fail(string what);
+    request_word = n_words + 4;
+    wait_recovery_start();
+    if (!rec_early_fail || cand_n_snap.size() != 0)
+      fail($sformatf("bench schedule: %s is not an early fail", what));
+    wait_recovery_end();
+    check_last_result(what);
+  endtask
+
+  // A defect with its request, and the last pattern byte held until two
+  // words after the one of T_x. With abort_after >= 0 an abort comes with
+  // the word taken that many cycles after T_x instead.
+  task automatic late_recovery(int abort_after, string what);
+    int first_word;
+    wait_clean_snapshot();
+    first_word = n_words + 4;
+    ta_from.push_back(first_word);
+    ta_to.push_back(first_word + 1);
+    request_word = first_word + 20;
+    pattern_last_word = first_word + LATE_WORDS + 2;
+    if (abort_after >= 0)
+      abort_word = first_word + LATE_WORDS + abort_after;
+    wait_words(first_word + 21);
+    if (rec_early_fail)
+      fail($sformatf("bench schedule: %s found no clean snapshot", what));
+    wait_recovery_end();
+    pattern_last_word = -1;
+    ta_from.delete();
+    ta_to.delete();
+    if (abort_after < 0 && !last_late)
+      fail($sformatf("bench schedule: %s did not fail late", what));
+    check_last_result(what);
+  endtask
+
+  // WRITE TIMING
+  // No port shows the cycle in which a register write takes effect in the
+  // core, so the bench measures it against the drops of an overrun. With the
+  // drain stalled and a word taken in every cycle, every word is dropped,
+  // and a write to DROP_COUNT leaves the count of the drops from its own
+  // cycle on. The latency from the cycle of the setup phase depends only on
+  // where that pclk edge falls within the clk cycle.
+  function automatic int cycle_of_edge(int edge_number);
+    longint edge_ps;
+    edge_ps = longint'(pclk_rise_time / 1ps) + longint'(edge_number - pclk_rises) * PCLK_PS;
+    return cycle + int'((edge_ps - longint'(clk_rise_time / 1ps)) / clk_ps);
+  endfunction
+
+  // pclk edges after which clk returns to the same phase within a few ps
+  function automatic int near_phase_edges();
+    int best;
+    int best_drift;
+    int drift;
+    best = 0;
+    best_drift = clk_ps;
+    for (int edges = 24; edges <= 80; edges++) begin
+      drift = (edges * PCLK_PS) % clk_ps;
+      if (drift > clk_ps / 2)
+        drift = clk_ps - drift;
+      if (drift < best_drift) begin
+        best = edges;
+        best_drift = drift;
+      end
+    end
+    return best;
+  endfunction
+
+  // Returns at the falling edge before the given rising pclk edge. The count
+  // is read at falling edges, where it never races its own update.
+  task automatic wait_setup_edge(int edge_number);
+    @(negedge pclk);
+    while (pclk_rises < edge_number - 1)
+      @(negedge pclk);
+  endtask
+
+  task automatic write_latency(int setup_edge, output int latency, output bit ok);
+    logic [31:0] count;
+    logic [31:0] rdata;
+    bit slverr;
+    int setup_cycle;
+    int ready_cycle;
+    int last_word;
+    int first_word;
+    int effect;
+    ok = 0;
+    latency = 0;
+    wait_setup_edge(setup_edge);
+    apb_transfer_now(1, A_DROP_COUNT, 32'h0, rdata, slverr, ok);
+    setup_cycle = apb_setup_cycle;
+    ready_cycle = apb_ready_cycle;
+    next_cycle(8);
+    if (!ok || slverr || apb_setup_edge != setup_edge) begin
+      fail($sformatf("write to DROP_COUNT for the write timing: complete %b, pslverr %b, setup at edge %0d, aimed at %0d",
+                     ok, slverr, apb_setup_edge, setup_edge));
+      ok = 0;
+      return;
+    end
+    stream_on = 0;
+    next_cycle(DROP_COUNT_DELAY + 4);
+    last_word = n_words - 1;
+    apb_read(A_DROP_COUNT, count);
+    stream_on = 1;
+
+    first_word = last_word - int'(count) + 1;
+    ok = count > 0 && count < 40 && word_cycle.exists(first_word - 1)
+         && word_cycle[last_word] - word_cycle[first_word - 1] == last_word - first_word + 1;
+    if (!ok) begin
+      fail($sformatf("DROP_COUNT %0d after a write in an overrun, not a count of the last words taken", count));
+      return;
+    end
+    effect = word_cycle[first_word] + DROP_COUNT_DELAY;
+    if (effect < setup_cycle || effect >= ready_cycle)
+      fail($sformatf("write to DROP_COUNT took effect in cycle %0d, setup phase in %0d, pready in %0d", effect, setup_cycle, ready_cycle));
+    latency = effect - setup_cycle;
+  endtask
+
+  // A write of 1 to FAILED (early fail) or to FAILED and LATE (late fail),
+  // aimed at the cycle in which the failure sets the bits (offset 0) or at
+  // the cycle after (offset 1). The latency is measured before and after
+  // the aimed write, and an attempt whose two measures differ is repeated.
+  task automatic status_race(bit late_kind, int offset);
+    int spacing;
+    int first_edge;
+    int aimed_edge;
+    int first_latency;
+    int second_latency;
+    int aimed_cycle;
+    int setup_cycle;
+    int effect;
+    int event_word;
+    int event_cycle;
+    int first_word;
+    logic [31:0] clear;
+    logic [31:0] rdata;
+    bit slverr;
+    bit ok;
+    bit measured;
+    bit done;
+    string what;
+    spacing = near_phase_edges();
+    clear = late_kind ? 32'h18 : 32'h08;
+    what = $sformatf("write of %h %s the %s fail sets it", clear, offset == 0 ? "in the cycle in which" : "one cycle after",
+                     late_kind ? "late" : "early");
+    done = 0;
+    for (int attempt = 0; attempt < 4 && !done; attempt++) begin
+      // The word of T_x waits until the aimed cycle is known.
+      if (late_kind) begin
+        wait_clean_snapshot();
+        first_word = n_words + 4;
+        ta_from.push_back(first_word);
+        ta_to.push_back(first_word + 1);
+        request_word = first_word + 20;
+        event_word = first_word + LATE_WORDS;
+        pattern_last_word = event_word + 2;
+        hold_word = event_word;
+        hold_until = 32'h7fff_ffff;
+        wait_words(event_word - 100);
+        if (!rec_on || rec_early_fail)
+          fail("bench schedule: no recovery waits for its last pattern byte");
+      end
+
+      first_edge = pclk_rises + 2;
+      write_latency(first_edge, first_latency, measured);
+      if (!measured)
+        return;
+      aimed_edge = first_edge + spacing;
+      aimed_cycle = cycle_of_edge(aimed_edge);
+      effect = aimed_cycle + first_latency;
+      if (!late_kind) begin
+        event_word = n_words + 4;
+        request_word = event_word;
+        hold_word = event_word;
+      end
+      event_cycle = effect - offset - (late_kind ? 3 : 7);
+      hold_until = event_cycle;
+      if (event_cycle < cycle + (event_word - n_words) + 2) begin
+        fail($sformatf("bench schedule: %s comes too late for cycle %0d", what, event_cycle));
+        return;
+      end
+
+      wait_setup_edge(aimed_edge);
+      apb_transfer_now(1, A_STATUS, clear, rdata, slverr, ok);
+      setup_cycle = apb_setup_cycle;
+      next_cycle();
+      if (!ok || slverr)
+        fail($sformatf("%s: the write ended with pslverr %b, complete %b", what, slverr, ok));
+      wait_recovery_end();
+      hold_word = -1;
+      pattern_last_word = -1;
+      ta_from.delete();
+      ta_to.delete();
+      if (late_kind ? (rec_t_x != event_cycle || !last_late) : (rec_cycle != event_cycle || !rec_early_fail))
+        fail($sformatf("bench schedule: %s did not come in cycle %0d", what, event_cycle));
+      next_cycle(20);
+
+      write_latency(aimed_edge + spacing, second_latency, measured);
+      if (!measured)
+        return;
+      if (second_latency != first_latency || setup_cycle != aimed_cycle) begin
+        note($sformatf("%s: write latency %0d before and %0d after, setup phase in cycle %0d for %0d, attempt repeated",
+                       what, first_latency, second_latency, setup_cycle, aimed_cycle));
+        apb_write(A_STATUS, 32'h18);
+        continue;
+      end
+      done = 1;
+
+      // The failure wins over a clear in its own cycle.
+      status_failed = (offset == 0);
+      status_late = late_kind && (offset == 0);
+      apb_expect(A_STATUS, sticky_status() | 32'h1, what);
+      $display("NOTE %s: write in cycle %0d, bits set at the end of cycle %0d, STATUS %s", what, effect,
+               event_cycle + (late_kind ? 3 : 7), offset == 0 ? "keeps them" : "cleared");
+      apb_write(A_STATUS, 32'h18);
+    end
+    if (!done)
+      fail($sformatf("%s: no attempt had the same write latency before and after", what));
+  endtask
+
+  // Set and clear of FAILED and LATE, their interrupt, a write that meets
+  // the failure in one cycle, and each reset alone.
+  task automatic test_recovery_status();
+    logic [31:0] value;
+    bit slverr;
+    bit ok;
+    bring_up();
+    set_loop(150.0, 0.0, 0.2, 1.0);
+    aim_offset(0.6, 400);
+    stream_on = 1;
+    wait_words(300);
+    expect_status(0, "STATUS after power-on");
+
+    // A success sets no bit. A defect right after it finds no clean
+    // snapshot and fails early, which sets FAILED.
+    set_irq_enables(0, 1);
+    expect_result(1, 0);
+    recovery(4, 6, 20, 0.0);
+    apb_expect(A_STATUS, 32'h0, "STATUS after fmt_done");
+    recovery(0, 2, 4, 0.0);
+    if (!rec_early_fail || cand_n_snap.size() != 0)
+      fail("bench schedule: the defect after a recovery found a clean snapshot");
+    check_last_result("defect with no clean snapshot");
+    expect_status(0, "STATUS after an early fail with no clean snapshot");
+    apb_write(A_STATUS, 32'h8);
+    expect_status(0, "STATUS after clearing FAILED");
+
+    // Aborts set no bit
+    late_recovery(1, "abort in the cycle after T_x");
+    expect_status(0, "STATUS after an abort of a late pattern");
+    wait_clean_snapshot();
+    defect_and_request(4, 2, 100, 0.0);
+    wait_words(n_words + 110);
+    wait_replay_start();
+    next_cycle(30);
+    abort_now = 1;
+    next_cycle(10);
+    ta_from.delete();
+    ta_to.delete();
+    expect_status(0, "STATUS after an abort in the replay");
+
+    // Early fail: FAILED alone, and its interrupt
+    early_fail("request without a defect");
+    expect_status(0, "STATUS after an early fail");
+    apb_write(A_STATUS, 32'h0);
+    expect_status(0, "STATUS after writing 0");
+    apb_write(A_STATUS, 32'h10);
+    expect_status(0, "STATUS after clearing LATE alone");
+    apb_write(A_STATUS, 32'h1);
+    expect_status(0, "STATUS after clearing OVERRUN alone");
+    set_irq_enables(1, 0);
+    expect_status(0, "FAILED with FAIL_IRQ_EN clear and IRQ_EN set");
+    set_irq_enables(0, 1);
+    expect_status(0, "FAILED with FAIL_IRQ_EN set");
+    apb_write(A_STATUS, 32'h8);
+    expect_status(0, "STATUS after clearing FAILED");
+
+    // A decision that is not accepted
+    wait_clean_snapshot();
+    expect_result(0, 1);
+    recovery(200, 50, 10, 0.0);
+    check_last_result("erased field");
+    expect_status(0, "STATUS after a failed decision");
+    apb_write(A_STATUS, 32'h8);
+
+    // Late fail: both bits, each cleared alone, kept over a success and an abort
+    set_irq_enables(0, 0);
+    late_recovery(-1, "late fail");
+    expect_status(0, "STATUS after a late fail, FAIL_IRQ_EN clear");
+    set_irq_enables(0, 1);
+    expect_status(0, "STATUS after a late fail, FAIL_IRQ_EN set");
+    apb_write(A_STATUS, 32'h8);
+    expect_status(0, "LATE alone after clearing FAILED");
+    set_irq_enables(0, 0);
+    expect_status(0, "LATE alone, FAIL_IRQ_EN clear");
+    set_irq_enables(0, 1);
+    aim_offset(-0.4, 400);
+    wait_clean_snapshot();
+    expect_result(1, 0);
+    recovery(4, 6, 20, 0.0);
+    expect_status(0, "LATE kept over a recovery with fmt_done");
+    wait_clean_snapshot();
+    defect_and_request(4, 2, 100, 0.0);
+    wait_words(n_words + 110);
+    wait_replay_start();
+    next_cycle(10);
+    abort_now = 1;
+    next_cycle(10);
+    ta_from.delete();
+    ta_to.delete();
+    expect_status(0, "LATE kept over an abort");
+    apb_write(A_STATUS, 32'h10);
+    expect_status(0, "STATUS after clearing LATE");
+
+    // Writes aimed at the cycle of a failure, in an overrun. OVERRUN keeps
+    // its own interrupt.
+    data_mode = DATA_HASH;
+    drops_allowed = 1;
+    ready_hold_low = 1;
+    wait_words(n_words + 4200);
+    set_irq_enables(0, 1);
+    expect_status(1, "OVERRUN with FAIL_IRQ_EN set alone");
+    set_irq_enables(1, 0);
+    expect_status(1, "OVERRUN with IRQ_EN set");
+    set_irq_enables(0, 1);
+    status_race(0, 0);
+    status_race(0, 1);
+    status_race(1, 0);
+    status_race(1, 1);
+    expect_status(1, "STATUS after the aimed writes");
+    stream_on = 0;
+    next_cycle(20);
+    apb_write(A_STATUS, 32'h1);
+    expect_status(0, "STATUS after the overrun");
+    ready_hold_low = 0;
+    wait_drain_empty();
+    if (drain_gaps != 1)
+      fail($sformatf("drained stream has %0d gaps, expected one", drain_gaps));
+    stream_on = 1;
+    data_mode = DATA_SIGNAL;
+    wait_words(n_words + 300);
+
+    // APB reset alone keeps both bits and FAIL_IRQ_EN, with the interrupt
+    late_recovery(-1, "late fail before the APB reset");
+    expect_status(0, "STATUS before the APB reset");
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (6) begin
+      @(negedge pclk);
+      if (apb_irq !== 1'b1)
+        fail("apb_irq fell during the APB reset");
+    end
+    presetn = 1'b1;
+    apb_transfer_now(0, A_STATUS, 32'h0, value, slverr, ok);
+    next_cycle();
+    if (!ok || slverr || value !== sticky_status())
+      fail($sformatf("STATUS read at the first pclk edge after the APB reset: %h, pslverr %b, complete %b, expected %h",
+                     value, slverr, ok, sticky_status()));
+    apb_expect(A_CTRL, ctrl_value(cfg_amp_en, cfg_monitor, cfg_irq_en, 1), "CTRL after the APB reset");
+    expect_irq(1, "apb_irq after the APB reset");
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (6) @(negedge pclk);
+    presetn = 1'b1;
+    apb_transfer_now(1, A_STATUS, 32'h8, value, slverr, ok);
+    next_cycle();
+    if (!ok || slverr)
+      fail($sformatf("STATUS write at the first pclk edge after the APB reset: pslverr %b, complete %b", slverr, ok));
+    status_failed = 0;
+    expect_status(0, "LATE alone after a write at the first pclk edge after the APB reset");
+
+    // Core reset alone clears both bits and FAIL_IRQ_EN and lowers the
+    // interrupt. The first access after it is a read of STATUS.
+    early_fail("early fail before the core reset");
+    expect_status(0, "STATUS before the core reset");
+    next_cycle();
+    rst_n = 1'b0;
+    expect_irq(0, "apb_irq during the core reset");
+    fork
+      apb_transfer_on_pclk(0, A_STATUS, 32'h0, value, slverr, ok);
+      begin
+        @(negedge pclk);
+        release_core_before_pclk();
+      end
+    join
+    next_cycle();
+    if (!ok || (!slverr && value !== 32'h0))
+      fail($sformatf("STATUS read at the first pclk edge after the core reset: %h, pslverr %b, complete %b", value, slverr, ok));
+    if (status_failed || status_late || cfg_fail_irq_en)
+      fail("bench tracking kept the sticky bits over the core reset");
+    apb_expect(A_CTRL, 32'h0, "CTRL after the core reset");
+    expect_status(0, "STATUS after the core reset");
+
+    // The same with both bits set, a defect and its request in the first
+    // core cycle, and a write of FAIL_IRQ_EN at the first pclk edge
+    wait_words(n_words + 300);
+    set_irq_enables(1, 1);
+    late_recovery(-1, "late fail before the core reset");
+    expect_status(0, "STATUS before the second core reset");
+    next_cycle();
+    rst_n = 1'b0;
+    expect_irq(0, "apb_irq during the second core reset");
+    ta_from.push_back(0);
+    ta_to.push_back(1);
+    request_word = 0;
+    fork
+      apb_transfer_on_pclk(1, A_CTRL, ctrl_value(0, 0, 0, 1), value, slverr, ok);
+      begin
+        @(negedge pclk);
+        release_core_before_pclk();
+      end
+    join
+    next_cycle();
+    if (!ok)
+      fail("CTRL write at the first pclk edge after the core reset never completed");
+    if (!slverr)
+      cfg_fail_irq_en = 1;
+    wait_recovery_end();
+    ta_from.delete();
+    ta_to.delete();
+    if (!rec_early_fail)
+      fail("bench schedule: the request after the core reset did not fail early");
+    check_last_result("request in the first cycle after the core reset");
+    apb_expect(A_CTRL, ctrl_value(0, 0, 0, !slverr), "CTRL after a write at the first pclk edge after the core reset");
+    expect_status(0, "STATUS after an early fail in the first cycle after the core reset");
+    $display("NOTE recovery status: the CTRL write at the first pclk edge after the core reset %s",
+             slverr ? "ended with pslverr" : "was done");
+    finish_stream();
+  endtask
+
+  // ------------------------------------------------------------------
+  // REQUEST ON THE WORD THAT DROPS THE DEFECT
+  // The amplitude detector opens the defect at sample 2 of a word, so g0
+  // and s0 differ. A request on word s0/4 + 2,048 wins over the drop and
+  // replays the longest gap. A request on the next word finds the defect
+  // dropped and fails early.
+  task automatic test_drop_request();
+    int first_word;
+    logic [31:0] value;
+    bring_up();
+    set_loop(250.0, 0.0, 0.0, 0.95);
+    drops_allowed = 1;
+    set_monitor(3);
+    stream_on = 1;
+    wait_words(300);
+    // The detector is turned on away from the reset, whose cleared history
+    // could mark a lone zero sample.
+    apb_write(A_AMP_THRESH, 32'd1);
+    apb_write(A_CTRL, ctrl_value(1, 3, 0));
+    wait_words(n_words + 20);
+
+    for (int later = 0; later < 2; later++) begin
+      wait_clean_snapshot();
+      first_word = n_words + 200;
+      phi_offset = 0.3 - freq_true * real'(4 * (first_word + 1024));
+      aim_offset(0.7, 8300);
+      zero_from = 4 * first_word - 5;
+      zero_to = zero_from + 8;
+      request_word = first_word + 2048 + later;
+      if (!later)
+        expect_result(1, 0);
+      wait_words(first_word + 1);
+      if (!defect_open || defect_g0 >> 2 != first_word || defect_g0 % 4 == 0)
+        fail($sformatf("bench schedule: the amplitude detector did not open the defect inside word %0d", first_word));
+      wait_words(first_word + 2049 + later);
+      if (!rec_on)
+        fail("bench schedule: no recovery after the request");
+      if (later == 0) begin
+        if (rec_early_fail || rec_field_start - rec_s0 != GAP_MAX || rec_n_gap != (GAP_MAX + W - 1) / W)
+          fail($sformatf("bench schedule: request on word s0/4 + 2,048 gives field_start - s0 %0d, %0d gap beats",
+                         rec_field_start - rec_s0, rec_n_gap));
+        next_cycle(20);
+        // The drain pauses in monitor mode 3 and may overrun, so OVERRUN is not judged.
+        apb_read(A_STATUS, value);
+        if ((value & ~32'h1) !== (32'h6 | sticky_status()))
+          fail($sformatf("STATUS %h in the recovery of the longest gap, expected %h", value, 32'h6 | sticky_status()));
+      end else if (!rec_early_fail) begin
+        fail("bench schedule: request on the word after s0/4 + 2,048 found the defect open");
+      end
+      wait_recovery_end();
+      zero_from = 0;
+      zero_to = 0;
+      check_last_result(later ? "request on word s0/4 + 2,049" : "request on word s0/4 + 2,048");
+      if (last_failed != later)
+        fail($sformatf("request on word s0/4 + %0d: recovery %s", 2048 + later, last_failed ? "failed" : "accepted"));
+      apb_read(A_STATUS, value);
+      if ((value & ~32'h1) !== sticky_status())
+        fail($sformatf("STATUS %h after the request on word s0/4 + %0d, expected %h", value, 2048 + later, sticky_status()));
+      $display("NOTE request on word s0/4 + %0d (g0 %0d, s0 %0d): %s in cycle %0d", 2048 + later, rec_g0, rec_s0,
+               last_failed ? "early fail" : $sformatf("accepted, slip %0d, %0d gap beats", last_slip, rec_n_gap),
+               last_out_cycle);
+      apb_write(A_STATUS, 32'h18);
+      wait_words(n_words + 150);
+    end
+    finish_stream();
+    apb_read(A_DROP_COUNT, value);
+    if (drain_gaps > 1 || value !== drain_dropped)
+      fail($sformatf("after the monitor mode: %0d gaps, %0d words skipped, DROP_COUNT %0d", drain_gaps, drain_dropped, value));
+  endtask
+
+  // ------------------------------------------------------------------
+  // PHASE STEP INSIDE THE GAP
+  // The restore takes the whole offset at the field as a frequency error
+  // since the snapshot. A step of x samples must return as x / dn of
+  // frequency and x (n_out - n_c) / dn of phase at n_out, with dn and
+  // n_out - n_c taken from each recovery. The offset is fitted to within
+  // 1/8 sample of its 1.3, so both figures are held to 10%.
+  localparam real STEP_SAMPLES = 1.3;
+  localparam real STEP_TOLERANCE = 0.10;
+  // +stated_figures=1.0 holds the case to the figures of the 1.0 text
+  // instead: 290 ppm and 0.64 sample within 15%. That run fails (0.784
+  // sample) and is kept as a listed miss; the 1.1 text corrects the figures.
+  localparam real STATED_1_0_PPM = 290.0;
+  localparam real STATED_1_0_PHASE = 0.64;
+  localparam real STATED_1_0_TOLERANCE = 0.15;
+
+  task automatic test_phase_step();
+    int first_word;
+    loop_state_t restored;
+    real step;
+    real frequency_ppm;
+    real phase_error;
+    real frequency_size;
+    real phase_size;
+    real offset_true;
+    real span;
+    real reach;
+    real expected_ppm;
+    real expected_phase;
+    real tolerance;
+    string stated;
+    bit stated_1_0;
+    stated_1_0 = $value$plusargs("stated_figures=%s", stated) && stated == "1.0";
+    bring_up();
+    set_loop(150.0, 0.0, 0.2, 1.0);
+    stream_on = 1;
+    wait_words(300);
+    for (int sign = 0; sign < 2; sign++) begin
+      step = sign ? -STEP_SAMPLES : STEP_SAMPLES;
+      wait_clean_snapshot();
+      // g0 half a snapshot interval after its snapshot
+      first_word = n_words + 4;
+      while ((first_word & 63) != 32)
+        first_word++;
+      ta_from.push_back(first_word);
+      ta_to.push_back(first_word + 1);
+      slip_at[first_word + 512] = step;
+      request_word = first_word + 1024;
+      wait_words(first_word + 1025);
+      wait_recovery_end();
+      ta_from.delete();
+      ta_to.delete();
+      check_last_result("phase step in the gap");
+      if (!last_accepted)
+        fail($sformatf("phase step of %0.1f samples: recovery not accepted", step));
+
+      // The design's state, which must also equal the model's bit for bit
+      restored = last_state;
+      offset_true = real'($signed(predict_phase(last_snap, last_n_snap, rec_field_start + FIELD_LEN / 2)
+                                  - phase_units(phi_true(rec_field_start + FIELD_LEN / 2)))) / 65536.0;
+      frequency_ppm = real'(int'($signed(restored.freq)) - int'($floor(freq_true * 16777216.0 + 0.5))) / 16.777216;
+      phase_error = real'($signed(restored.phase - phase_units(phi_true(last_n_out)))) / 65536.0;
+      $display("NOTE phase step of %0.1f samples at sample %0d, snapshot %0d, field centre %0d, n_out %0d: offset %0.3f measured as %0d + %0d/65536, frequency %0.1f ppm, phase %0.3f sample off at n_out",
+               step, 4 * (first_word + 512), last_n_snap, rec_field_start + FIELD_LEN / 2, last_n_out, offset_true,
+               last_slip, last_fraction, frequency_ppm, phase_error);
+
+      // Both figures take the sign of the step.
+      span = real'(rec_field_start + FIELD_LEN / 2 - last_n_snap);
+      reach = real'(last_n_out - (rec_field_start + FIELD_LEN / 2));
+      expected_ppm = STEP_SAMPLES / span * 1.0e6;
+      expected_phase = STEP_SAMPLES * reach / span;
+      tolerance = STEP_TOLERANCE;
+      if (stated_1_0) begin
+        expected_ppm = STATED_1_0_PPM;
+        expected_phase = STATED_1_0_PHASE;
+        tolerance = STATED_1_0_TOLERANCE;
+      end
+      frequency_size = frequency_ppm * (sign ? -1.0 : 1.0);
+      phase_size = phase_error * (sign ? -1.0 : 1.0);
+      if (frequency_size < expected_ppm * (1.0 - tolerance) || frequency_size > expected_ppm * (1.0 + tolerance))
+        fail($sformatf("phase step of %0.1f samples returned as %0.1f ppm of frequency, stated %0.1f ppm (dn %0.0f)",
+                       step, frequency_ppm, expected_ppm, span));
+      if (phase_size < expected_phase * (1.0 - tolerance) || phase_size > expected_phase * (1.0 + tolerance))
+        fail($sformatf("phase step of %0.1f samples returned as %0.3f sample of phase at n_out, stated %0.3f (n_out - n_c %0.0f)",
+                       step, phase_error, expected_phase, reach));
+      wait_words(n_words + 100);
+    end
+    finish_stream();
+  endtask
+
+  task automatic run_one(string name);
+    case (name)
       "workload": test_workload();
       "drain_latency": test_drain_latency();
       "lane_latency": test_lane_latency();
@@ -2637,46 +3307,45 @@
       "overrun": test_overrun();
       "erasure": test_erasure();
       "boundary": test_boundary();
-      default: fail({"unknown test ", test});
+      "recovery_status": test_recovery_status();
+      "drop_request": test_drop_request();
+      "phase_step": test_phase_step();
+      default: fail({"unknown test ", name});
     endcase
   endtask
 
+  // +test takes a list separated by commas, so that short tests can share
+  // one run. Each starts from the same settings and its own power-on.
+  task automatic run_test();
+    int first;
+    first = 0;
+    for (int i = 0; i <= test.len(); i++)
+      if (i == test.len() || test[i] == ",") begin
+        if (first > 0)
+          test_defaults();
+        run_one(test.substr(first, i - 1));
+        first = i + 1;
+      end
+  endtask
+
   // ------------------------------------------------------------------
-  // START
-  initial begin
-    errors = 0;
-    notes = 0;
-    cycle = 0;
+  // DEFAULTS
+  task automatic test_defaults();
     random_state = 32'h1234567;
     data_salt = 32'h5a5a1234;
     data_mode = DATA_SIGNAL;
     zero_from = 0;
     zero_to = 0;
     noise_span = 3;
-    build_pulse();
     set_loop(0.0, 0.0, 0.2, 1.0);
     loop_reports = 1;
-    scan_en = 1'b0;
-    scan_mode = 1'b0;
-    scan_in = '0;
-    rst_n = 1'b0;
-    presetn = 1'b0;
-    eq_valid = 1'b0;
-    eq_sample = '0;
-    eq_ta = 1'b0;
-    dr_ready = 1'b0;
-    ls_in_valid = 1'b0;
-    ls_in_state = '0;
-    fmt_relock_req = 1'b0;
-    fmt_pattern_valid = 1'b0;
-    fmt_pattern = '0;
-    fmt_abort = 1'b0;
-    apb_idle();
-    apb_timeout = 200;
     stream_on = 0;
     stream_pct = 100;
     ready_pct = 100;
     ready_hold_low = 0;
+    ta_from.delete();
+    ta_to.delete();
+    slip_at.delete();
     request_word = -1;
     abort_word = -1;
     request_without_word = 0;
@@ -2685,22 +3354,16 @@
     pattern_pct = 100;
     pattern_hold = 0;
     pattern_last_word = -1;
+    hold_word = -1;
+    hold_until = 0;
     reset_noise = 0;
     drops_allowed = 0;
     strict_depth = 0;
     latency_by_phase = 0;
     monitor_switching = 0;
-    last_abort_cycle = -100;
-    core_on_seen = 0;
     replay_cycles_max = -1;
     decision_cycles_max = -1;
     decision_cycles_min = -1;
-    ready_quiet_until = -1;
-    last_out_cycle = -100;
-    core_on = 0;
-    core_on_previous = 0;
-    high_cycles = 0;
-    recoveries_ended = 0;
     rec_truth = 0;
     rec_expect_accept = 0;
     rec_expect_fail = 0;
@@ -2708,6 +3371,42 @@
     drain_gaps = 0;
     drain_dropped = 0;
     gap_first_after = -1;
+    latency_clear();
+  endtask
+
+  // START
+  initial begin
+    errors = 0;
+    notes = 0;
+    cycle = 0;
+    pclk_rises = 0;
+    build_pulse();
+    test_defaults();
+    scan_en = 1'b0;
+    scan_mode = 1'b0;
+    scan_in = '0;
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    eq_valid = 1'b0;
+    eq_sample = '0;
+    eq_ta = 1'b0;
+    dr_ready = 1'b0;
+    ls_in_valid = 1'b0;
+    ls_in_state = '0;
+    fmt_relock_req = 1'b0;
+    fmt_pattern_valid = 1'b0;
+    fmt_pattern = '0;
+    fmt_abort = 1'b0;
+    apb_idle();
+    apb_timeout = 200;
+    last_abort_cycle = -100;
+    core_on_seen = 0;
+    ready_quiet_until = -1;
+    last_out_cycle = -100;
+    core_on = 0;
+    core_on_previous = 0;
+    high_cycles = 0;
+    recoveries_ended = 0;
     last_accepted = 0;
     last_failed = 0;
     last_slip = 0;
@@ -2719,7 +3418,6 @@
     ls_out_last = '0;
     apb_reset_cycles = 0;
     apb_wait_states = -1;
-    latency_clear();
     tracking_reset();
 
     if (!$value$plusargs("test=%s", test))
