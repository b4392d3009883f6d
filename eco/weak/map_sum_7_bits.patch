Weaker copy of the ECO 1 RTL patch: the bundle map sum FIRST + COUNT taken in 7 bits, so 64 + 64 wraps (make eco-bench-weak; must fail: registers)
--- a/rtl/ulrx_apb_regs.sv
+++ b/rtl/ulrx_apb_regs.sv
@@ -74,7 +74,7 @@
     range_error = working.symbols == 4'd0 || working.symbols > 4'd14;
     for (int c = 0; c < CARRIERS; c++) begin
       if (working.carrier[c].bundle_count == 7'd0
-          || 8'(working.carrier[c].bundle_first) + 8'(working.carrier[c].bundle_count) > 8'(BUNDLES)) begin
+          || 7'(working.carrier[c].bundle_first) + 7'(working.carrier[c].bundle_count) > 7'(BUNDLES)) begin
         range_error = 1'b1;
       end
     end
