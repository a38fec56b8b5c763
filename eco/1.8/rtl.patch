--- a/rtl/rdc_relock.sv
+++ b/rtl/rdc_relock.sv
@@ -138,7 +138,9 @@
   assign stop = fmt_abort & (busy | start);
   assign check_done = checking & (check_count == 2'd2) & pred_valid;
   assign early_fail = ~defect_ok | ~pred_found;
-  assign late_fail = busy & ~go_done & late_reached;
+  // Only a recovery past its check can fail late. A request with no open
+  // defect still loads late_limit from the last defect's g0.
+  assign late_fail = running & ~go_done & late_reached;
   assign finish = running & (post_step == STEP_FINISH);
   assign take_beat = running & go_done & beat_valid & beat_field & ~field_count[BEAT_BITS];
   assign last_beat = take_beat & (field_count == (BEAT_BITS+1)'(FIELD_BEATS - 1));
