--- a/tb/rdc_tb.sv
+++ b/tb/rdc_tb.sv
@@ -3247,6 +3247,108 @@
   endtask
 
   // ------------------------------------------------------------------
+  // LATE LIMIT WITHOUT A DEFECT
+  // Ingest keeps g0 of the last defect after it closes, and a core reset
+  // sets it to 0. A request on the word s0/4 + 4,028 or s0/4 + 4,029 of that
+  // g0, with no defect open, is checked while the word of T_x would be
+  // taken, and must still end as a plain early fail.
+  task automatic no_defect_request(int base_word, int offset, string what);
+    logic [9:0] fail_seen;
+    logic [9:0] ready_seen;
+    logic [9:0] busy_seen;
+    logic [9:0] out_seen;
+    logic [9:0] other_seen;
+    int request_cycle;
+    int limit_word;
+
+    apb_write(A_STATUS, 32'h18);
+    apb_expect(A_STATUS, 32'h0, {what, ": STATUS before the request"});
+    request_word = base_word + offset;
+    wait_recovery_start();
+    request_cycle = rec_cycle;
+    if (defect_open || !rec_early_fail || rec_field_start != 4 * (base_word + offset))
+      fail($sformatf("bench schedule: %s is not a request on word %0d with no defect open", what, base_word + offset));
+
+    // Levels from T+1 to T+10, T+1 first
+    fail_seen = '0;
+    ready_seen = '0;
+    busy_seen = '0;
+    out_seen = '0;
+    other_seen = '0;
+    while (cycle <= request_cycle + 10) begin
+      fail_seen = {fail_seen[8:0], fmt_fail === 1'b1};
+      ready_seen = {ready_seen[8:0], fmt_pattern_ready === 1'b1};
+      busy_seen = {busy_seen[8:0], fmt_busy === 1'b1};
+      out_seen = {out_seen[8:0], ls_out_valid !== 1'b0};
+      other_seen = {other_seen[8:0], fmt_done !== 1'b0 || fmt_defect !== 1'b0 || fmt_slip !== 3'b0};
+      next_cycle();
+    end
+    limit_word = late_word(4 * base_word);
+    if (!word_cycle.exists(limit_word) || word_cycle[limit_word] != request_cycle + LATE_WORDS - offset)
+      fail($sformatf("bench schedule: %s: word %0d not taken in T+%0d", what, limit_word, LATE_WORDS - offset));
+    if (fail_seen !== 10'b0000001000)
+      fail($sformatf("%s: fmt_fail over T+1 to T+10 is %b, expected a pulse in T+7 alone", what, fail_seen));
+    if (ready_seen !== 10'b0001110000)
+      fail($sformatf("%s: fmt_pattern_ready over T+1 to T+10 is %b, expected high in T+4 to T+6", what, ready_seen));
+    if (busy_seen !== 10'b0011111000)
+      fail($sformatf("%s: fmt_busy over T+1 to T+10 is %b, expected high in T+3 to T+7", what, busy_seen));
+    if (out_seen !== '0)
+      fail($sformatf("%s: ls_out_valid over T+1 to T+10 is %b, expected low", what, out_seen));
+    if (other_seen !== '0)
+      fail($sformatf("%s: fmt_done, fmt_defect or fmt_slip not low over T+1 to T+10 (%b)", what, other_seen));
+
+    // Failed, not late, and the interrupt from FAILED alone
+    apb_expect(A_LAST_RESULT, 32'h10, {what, ": LAST_RESULT"});
+    apb_expect(A_STATUS, 32'h8, {what, ": STATUS after the early fail"});
+    expect_irq(0, {what, ": FAIL_IRQ_EN clear"});
+    set_irq_enables(0, 1);
+    expect_irq(1, {what, ": FAIL_IRQ_EN set"});
+    apb_write(A_STATUS, 32'h8);
+    apb_expect(A_STATUS, 32'h0, {what, ": STATUS after clearing FAILED"});
+    expect_irq(0, {what, ": FAILED cleared, FAIL_IRQ_EN set"});
+    set_irq_enables(0, 0);
+  endtask
+
+  task automatic test_no_defect_late_limit();
+    int first_word;
+    bring_up();
+    set_loop(150.0, 0.0, 0.2, 1.0);
+    stream_on = 1;
+    wait_words(300);
+
+    // After a recovery that ended with fmt_done
+    for (int offset = LATE_WORDS - 4; offset <= LATE_WORDS - 3; offset++) begin
+      wait_clean_snapshot();
+      recovery(4, 6, 20, 0.0);
+      if (!last_accepted)
+        fail("bench schedule: the recovery before the request did not end with fmt_done");
+      no_defect_request(defect_g0 >> 2, offset, $sformatf("after fmt_done, word s0/4 + %0d", offset));
+    end
+
+    // After a defect that an abort closed before any request
+    for (int offset = LATE_WORDS - 4; offset <= LATE_WORDS - 3; offset++) begin
+      first_word = n_words + 4;
+      ta_from.push_back(first_word);
+      ta_to.push_back(first_word + 1);
+      abort_word = first_word + 4;
+      wait_words(first_word + 6);
+      ta_from.delete();
+      ta_to.delete();
+      if (defect_open || defect_g0 != 4 * first_word)
+        fail($sformatf("bench schedule: no defect at word %0d closed by the abort", first_word));
+      no_defect_request(first_word, offset, $sformatf("after an aborted defect, word s0/4 + %0d", offset));
+    end
+
+    // After a core reset, with no defect since
+    for (int offset = LATE_WORDS - 4; offset <= LATE_WORDS - 3; offset++) begin
+      core_reset(5);
+      wait_words(20);
+      no_defect_request(0, offset, $sformatf("after a core reset, word %0d", offset));
+    end
+    finish_stream();
+  endtask
+
+  // ------------------------------------------------------------------
   // STICKY BITS AGAINST fmt_busy
   // A read returns STATUS as it stood in one cycle, and every sticky bit is
   // set in the first cycle in which fmt_busy is low. Reads are set up at
@@ -3889,6 +3991,7 @@
       "erasure": test_erasure();
       "boundary": test_boundary();
       "recovery_status": test_recovery_status();
+      "no_defect_late_limit": test_no_defect_late_limit();
       "drop_request": test_drop_request();
       "phase_step": test_phase_step();
       "aborted_status": test_aborted_status();
