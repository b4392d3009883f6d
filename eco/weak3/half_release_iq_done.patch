Weaker copy of the ECO 3 sources: a half released once the IQ of its slot is done, while the equalizer still reads it (make eco3-bench-weak; must fail: smoke workload mods backpressure core_reset core_stall apb_reset cfgchange codeblocks pair3 tlasterr qam256; message: weight row [0-9]* .*half [01], held by)
--- a/rtl/ulrx_channel_in.sv
+++ b/rtl/ulrx_channel_in.sv
@@ -262,7 +262,7 @@
   always_comb begin
     for (int h = 0; h < 2; h++) begin
       release_half[h] = (slot_finished && slot_finished_half == 1'(h))
-                     || (iq_done && iq_empty && iq_done_half == 1'(h));
+                     || (iq_done && iq_done_half == 1'(h));
     end
   end
 
