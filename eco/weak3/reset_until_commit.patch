Weaker copy of the ECO 3 RTL patch: the APB reset taken over the whole core reset and after it until a set is committed (make eco3-bench-weak; must fail: apb_reset codeblocks)
--- a/rtl/ulrx_channel_in.sv
+++ b/rtl/ulrx_channel_in.sv
@@ -121,6 +121,8 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       reset_together <= reset_together || apb_reset;
+    end else if (!cfg_valid) begin
+      reset_together <= reset_together || apb_reset;
     end else begin
       reset_together <= 1'b0;
     end
@@ -134,7 +136,7 @@
     if (rst) begin
       mode <= RESTART;
     end else begin
-      if (mode == RESTART) begin
+      if (mode == RESTART && cfg_valid) begin
         mode <= reset_together ? RUN : DISCARD;
       end else if (discard_end) begin
         mode <= RUN;
