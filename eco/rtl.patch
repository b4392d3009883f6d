--- a/rtl/ulrx_apb_regs.sv
+++ b/rtl/ulrx_apb_regs.sv
@@ -63,18 +63,19 @@
     end
   end
 
-  // bundle maps past their range
-  // A working set with a carrier's COUNT at 0 or FIRST + COUNT above 69 is never applied: the
-  // write to CTRL is refused, so that no committed set can address rows past a half.
+  // working sets out of range
+  // A working set with a carrier's COUNT at 0, FIRST + COUNT above 69, or SYMBOLS outside 1 to 14
+  // is never applied: the write to CTRL is refused, so that no committed set can address rows past
+  // a half or leave a slot's halves unclosed.
   slot_cfg_t working;
-  logic      map_range_error;
+  logic      range_error;
 
   always_comb begin
-    map_range_error = 1'b0;
+    range_error = working.symbols == 4'd0 || working.symbols > 4'd14;
     for (int c = 0; c < CARRIERS; c++) begin
       if (working.carrier[c].bundle_count == 7'd0
           || 8'(working.carrier[c].bundle_first) + 8'(working.carrier[c].bundle_count) > 8'(BUNDLES)) begin
-        map_range_error = 1'b1;
+        range_error = 1'b1;
       end
     end
   end
@@ -103,7 +104,7 @@
 
   assign mapped = select_id | select_ctrl | select_status | select_slot | select_carrier;
   assign guarded = select_ctrl | select_slot | select_carrier;
-  assign error = ~mapped | writing & guarded & apply_pending | writing & select_ctrl & map_range_error;
+  assign error = ~mapped | writing & guarded & apply_pending | writing & select_ctrl & range_error;
 
   // access phase
   logic write_enable;
