--- a/rtl/rdc_predictor.sv
+++ b/rtl/rdc_predictor.sv
@@ -139,4 +139,8 @@
     acc_field <= 40'(field_low) + (40'(field_high) <<< 8);
   end
 
+  // ASSERTIONS
+  snapshot_read_held: assert property (@(posedge clk) disable iff (!rst_n)
+    $past(snap_re) || snap_rdata === $past(snap_rdata));
+
 endmodule
--- a/rtl/rdc_replay.sv
+++ b/rtl/rdc_replay.sv
@@ -403,4 +403,13 @@
   assign beat_valid = output_valid[4];
   assign beat_field = output_field[4];
 
+  // ASSERTIONS
+  // The predictor loads phi_snap in the second cycle after the replay's
+  // reset, and replay_go comes later.
+  snapshot_phase_held: assert property (@(posedge clk) disable iff (!rst_n)
+    !$past(rst_n) || !$past(rst_n, 2) || phi_snap === $past(phi_snap));
+
+  replay_go_after_start: assert property (@(posedge clk) disable iff (!rst_n)
+    !replay_go || ($past(rst_n) && $past(rst_n, 2)));
+
 endmodule
