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
@@ -95,10 +96,11 @@
   logic [31:0] access_rdata;
   logic [3:0]  core_select;
 
-  // Crossing inputs
+  // Crossing inputs. The core's reset state is followed through an APB reset too, so
+  // that an access just after one sees the core as it is, not as out of reset.
   hha_sync u_core_reset_sync (
     .clk   (pclk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (core_reset_state),
     .q     (core_reset_seen)
   );
@@ -330,10 +332,14 @@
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
