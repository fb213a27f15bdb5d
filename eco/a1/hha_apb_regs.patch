--- a/rtl/hha_apb_regs.sv
+++ b/rtl/hha_apb_regs.sv
@@ -4,7 +4,8 @@
 // payload at decode, moves the request toggle one cycle later, and holds pready
 // low until the acknowledge toggle has matched it for three more cycles. When
 // the core is seen leaving reset the programmed configuration is sent once,
-// alone or with the next access.
+// alone or with the next access; sent alone, it ends when the acknowledge
+// first matches.
 module hha_apb_regs (
   input  logic        pclk,
   input  logic        rst_n,
@@ -330,10 +331,14 @@
             end
             if (hold == 2'd3) begin
               ready_reg <= serving_access;
-              state     <= serving_access ? STATE_RESPOND : STATE_IDLE;
             end else begin
               hold <= hold + 2'd1;
             end
+            // A reload sent alone answers no access, so it ends as soon as the
+            // acknowledge is seen; an access waits three more cycles as before.
+            if ((hold == 2'd3) || !serving_access) begin
+              state <= serving_access ? STATE_RESPOND : STATE_IDLE;
+            end
           end else begin
             hold <= 2'd0;
           end
