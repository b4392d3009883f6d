Weaker copy of the ECO 1 RTL patch: SYMBOLS 0 refused, 15 applied (make eco-bench-weak; must fail: registers)
--- a/rtl/ulrx_apb_regs.sv
+++ b/rtl/ulrx_apb_regs.sv
@@ -71,7 +71,7 @@
   logic      range_error;
 
   always_comb begin
-    range_error = working.symbols == 4'd0 || working.symbols > 4'd14;
+    range_error = working.symbols == 4'd0;
     for (int c = 0; c < CARRIERS; c++) begin
       if (working.carrier[c].bundle_count == 7'd0
           || 8'(working.carrier[c].bundle_first) + 8'(working.carrier[c].bundle_count) > 8'(BUNDLES)) begin
