Weaker copy of the ECO 1 sources: the register block enters the APB reset one edge early and leaves it at the same edge (make eco-bench-weak; must fail: apb_reset)
--- a/rtl/ulrx.sv
+++ b/rtl/ulrx.sv
@@ -60,6 +60,9 @@
     .rst      (apb_rst)
   );
 
+  logic apb_presetn_q;
+  always_ff @(posedge apb_pclk) apb_presetn_q <= apb_presetn;
+
   // The core notes an APB reset that overlaps its own, because a reset of both domains
   // together starts the streams afresh and needs no search for a slot boundary.
   ulrx_sync u_apb_reset_sync (
@@ -82,7 +85,7 @@
 
   ulrx_apb_regs u_apb_regs (
     .apb_clk         (apb_pclk),
-    .apb_rst         (apb_rst),
+    .apb_rst         (apb_rst | ~apb_presetn_q),
     .paddr           (apb_paddr),
     .psel            (apb_psel),
     .penable         (apb_penable),
