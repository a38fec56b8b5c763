--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -11,7 +11,7 @@
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_PENALTY = 12'h010;
   localparam logic [11:0] ADDR_MARGIN = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h5244_4317;  // REV = 1, W = 7
+  localparam logic [31:0] ID_VALUE = 32'h5244_4327;  // REV = 2, W = 7
   localparam logic [31:0] PENALTY_RESET = 32'd64;
   localparam logic [31:0] MARGIN_RESET = 32'd16;
   localparam logic [31:0] PENALTY_WRITTEN = 32'd99;
