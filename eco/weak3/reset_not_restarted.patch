Weaker copy of the ECO 3 RTL patch: the record of an APB reset kept from one core reset to the next (make eco3-bench-weak; must fail: core_reset core_stall apb_reset codeblocks)
--- a/rtl/ulrx_channel_in.sv
+++ b/rtl/ulrx_channel_in.sv
@@ -121,8 +121,6 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       reset_together <= reset_together || apb_reset;
-    end else begin
-      reset_together <= 1'b0;
     end
   end
 
