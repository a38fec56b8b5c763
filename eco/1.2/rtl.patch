--- a/rtl/rdc.sv
+++ b/rtl/rdc.sv
@@ -443,6 +443,7 @@
     .result_fail     (result_fail),
     .result_late     (result_late),
     .result_fraction (result_fraction),
+    .rec_end         (rec_end),
     .irq             (irq_core)
   );
 
--- a/rtl/rdc_regs.sv
+++ b/rtl/rdc_regs.sv
@@ -30,6 +30,7 @@
   input  logic        result_fail,
   input  logic        result_late,
   input  logic [15:0] result_fraction,
+  input  logic        rec_end,
   output logic        irq
 );
 
@@ -44,7 +45,7 @@
   localparam logic [11:0] ADDR_DROP_COUNT   = 12'h024;
   localparam logic [11:0] ADDR_LAST_RESULT  = 12'h028;
 
-  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [3:0]  REVISION = 4'd2;
   localparam logic [31:0] ID_VALUE = 32'h5244_4300 + {24'd0, REVISION, 4'd0} + 32'(REPLAY_WIDTH);
 
   // HANDSHAKE
@@ -76,6 +77,7 @@
   logic        overrun;
   logic        failed;
   logic        failed_late;
+  logic        aborted;
   logic [23:0] drop_count;
   logic [2:0]  last_slip;
   logic        last_fail;
@@ -96,7 +98,7 @@
       ADDR_PENALTY:      read_value = {20'd0, penalty};
       ADDR_MARGIN:       read_value = {16'd0, margin};
       ADDR_MIN_UNERASED: read_value = {24'd0, min_unerased};
-      ADDR_STATUS:       read_value = {27'd0, failed_late, failed, defect, busy, overrun};
+      ADDR_STATUS:       read_value = {26'd0, aborted, failed_late, failed, defect, busy, overrun};
       ADDR_DROP_COUNT:   read_value = {8'd0, drop_count};
       ADDR_LAST_RESULT:  read_value = {last_fraction, 10'd0, last_late, last_fail, 1'b0, last_slip};
       default:           known = 1'b0;
@@ -163,24 +165,30 @@
   logic clear_overrun;
   logic clear_failed;
   logic clear_late;
+  logic clear_aborted;
   logic clear_drops;
   logic set_failed;
   logic set_late;
+  logic set_aborted;
 
   assign clear_overrun = write & (bus_addr == ADDR_STATUS) & bus_wdata[0];
   assign clear_failed = write & (bus_addr == ADDR_STATUS) & bus_wdata[3];
   assign clear_late = write & (bus_addr == ADDR_STATUS) & bus_wdata[4];
+  assign clear_aborted = write & (bus_addr == ADDR_STATUS) & bus_wdata[5];
   assign set_failed = result_valid & result_fail;
   assign set_late = result_valid & result_late;
+  // The relock unit ends a recovery without a result only on an abort.
+  assign set_aborted = rec_end & ~result_valid;
   assign clear_drops = write & (bus_addr == ADDR_DROP_COUNT);
 
-  // A drop or a failure in the cycle of a clear wins over it in every
-  // register.
+  // A drop, a failure or an abort in the cycle of a clear wins over it in
+  // every register.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       overrun <= 1'b0;
       failed <= 1'b0;
       failed_late <= 1'b0;
+      aborted <= 1'b0;
       drop_count <= '0;
       irq <= 1'b0;
     end else begin
@@ -199,6 +207,11 @@
       end else if (clear_late) begin
         failed_late <= 1'b0;
       end
+      if (set_aborted) begin
+        aborted <= 1'b1;
+      end else if (clear_aborted) begin
+        aborted <= 1'b0;
+      end
       if (clear_drops) begin
         drop_count <= {23'd0, drop_pulse};
       end else if (drop_pulse & ~&drop_count) begin
