--- a/tb/hha_top_tb.sv
+++ b/tb/hha_top_tb.sv
@@ -7,7 +7,7 @@
   localparam int BEAT_LIMIT = 1 << 18;
   localparam int RECORD_LIMIT = 4096;
   localparam int WAIT_LIMIT = 12;
-  localparam int RELOAD_WAIT_LIMIT = 14;
+  localparam int RELOAD_WAIT_LIMIT = 12;
   localparam int ERROR_LIMIT = 20;
   localparam real PCLK_PERIOD = 10.0;
   localparam real PCLK_PHASE = 3.1415;
