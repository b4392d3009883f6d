Weaker copy of the ECO 3 RTL patch: the APB reset judged at the last edge of the core reset alone, with nothing taken after it (make eco3-bench-weak; must fail: core_reset core_stall)
--- a/rtl/ulrx_channel_in.sv
+++ b/rtl/ulrx_channel_in.sv
@@ -120,7 +120,7 @@
   // the first edge after the reset. The streams stay held until a set is committed.
   always_ff @(posedge clk) begin
     if (rst) begin
-      reset_together <= reset_together || apb_reset;
+      reset_together <= apb_reset;
     end else begin
       reset_together <= 1'b0;
     end
