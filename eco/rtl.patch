--- a/rtl/rdc_regs.sv
+++ b/rtl/rdc_regs.sv
@@ -44,7 +44,8 @@
   localparam logic [11:0] ADDR_DROP_COUNT   = 12'h024;
   localparam logic [11:0] ADDR_LAST_RESULT  = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h5244_4300 + 32'(REPLAY_WIDTH);
+  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = 32'h5244_4300 + {24'd0, REVISION, 4'd0} + 32'(REPLAY_WIDTH);
 
   // HANDSHAKE
   // The access is made once, on the rising edge of the synchronized request,
@@ -71,7 +72,10 @@
   logic        ctrl_amp_enable;
   logic [1:0]  ctrl_monitor;
   logic        irq_enable;
+  logic        fail_irq_enable;
   logic        overrun;
+  logic        failed;
+  logic        failed_late;
   logic [23:0] drop_count;
   logic [2:0]  last_slip;
   logic        last_fail;
@@ -86,13 +90,13 @@
     read_value = '0;
     case (bus_addr)
       ADDR_ID:           read_value = ID_VALUE;
-      ADDR_CTRL:         read_value = {28'd0, irq_enable, ctrl_monitor, ctrl_amp_enable};
+      ADDR_CTRL:         read_value = {27'd0, fail_irq_enable, irq_enable, ctrl_monitor, ctrl_amp_enable};
       ADDR_AMP_THRESH:   read_value = {21'd0, amp_thresh};
       ADDR_TARGET:       read_value = {8'd0, target};
       ADDR_PENALTY:      read_value = {20'd0, penalty};
       ADDR_MARGIN:       read_value = {16'd0, margin};
       ADDR_MIN_UNERASED: read_value = {24'd0, min_unerased};
-      ADDR_STATUS:       read_value = {29'd0, defect, busy, overrun};
+      ADDR_STATUS:       read_value = {27'd0, failed_late, failed, defect, busy, overrun};
       ADDR_DROP_COUNT:   read_value = {8'd0, drop_count};
       ADDR_LAST_RESULT:  read_value = {last_fraction, 10'd0, last_late, last_fail, 1'b0, last_slip};
       default:           known = 1'b0;
@@ -118,6 +122,7 @@
       ctrl_amp_enable <= 1'b0;
       ctrl_monitor <= '0;
       irq_enable <= 1'b0;
+      fail_irq_enable <= 1'b0;
       amp_thresh <= '0;
       target <= 24'h102010;
       penalty <= 12'd64;
@@ -129,6 +134,7 @@
           ctrl_amp_enable <= bus_wdata[0];
           ctrl_monitor <= bus_wdata[2:1];
           irq_enable <= bus_wdata[3];
+          fail_irq_enable <= bus_wdata[4];
         end
         ADDR_AMP_THRESH:   amp_thresh <= bus_wdata[10:0];
         ADDR_TARGET:       target <= bus_wdata[23:0];
@@ -155,15 +161,26 @@
 
   // STATUS
   logic clear_overrun;
+  logic clear_failed;
+  logic clear_late;
   logic clear_drops;
+  logic set_failed;
+  logic set_late;
 
   assign clear_overrun = write & (bus_addr == ADDR_STATUS) & bus_wdata[0];
+  assign clear_failed = write & (bus_addr == ADDR_STATUS) & bus_wdata[3];
+  assign clear_late = write & (bus_addr == ADDR_STATUS) & bus_wdata[4];
+  assign set_failed = result_valid & result_fail;
+  assign set_late = result_valid & result_late;
   assign clear_drops = write & (bus_addr == ADDR_DROP_COUNT);
 
-  // A drop in the cycle of a clear wins over it in both registers.
+  // A drop or a failure in the cycle of a clear wins over it in every
+  // register.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       overrun <= 1'b0;
+      failed <= 1'b0;
+      failed_late <= 1'b0;
       drop_count <= '0;
       irq <= 1'b0;
     end else begin
@@ -172,12 +189,22 @@
       end else if (clear_overrun) begin
         overrun <= 1'b0;
       end
+      if (set_failed) begin
+        failed <= 1'b1;
+      end else if (clear_failed) begin
+        failed <= 1'b0;
+      end
+      if (set_late) begin
+        failed_late <= 1'b1;
+      end else if (clear_late) begin
+        failed_late <= 1'b0;
+      end
       if (clear_drops) begin
         drop_count <= {23'd0, drop_pulse};
       end else if (drop_pulse & ~&drop_count) begin
         drop_count <= drop_count + 1'b1;
       end
-      irq <= overrun & irq_enable;
+      irq <= (overrun & irq_enable) | ((failed | failed_late) & fail_irq_enable);
     end
   end
 
