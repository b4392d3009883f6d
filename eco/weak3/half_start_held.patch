Weaker copy of the ECO 3 sources: a slot starts on a half that an older slot still holds, so its weight rows land in that half (make eco3-bench-weak; must fail: workload mods core_reset cfgchange qam256; message: weight row [0-9]* .*half [01], held by)
--- a/rtl/ulrx_channel_in.sv
+++ b/rtl/ulrx_channel_in.sv
@@ -161,7 +161,7 @@
   logic       beat_last;
 
   assign start_half = head_user[0];
-  assign start_slot = mode == RUN && !in_slot && count != 2'd0 && !half_held[start_half];
+  assign start_slot = mode == RUN && !in_slot && count != 2'd0;
 
   // A slot without carrier is framed and sent to the engine, but holds no half and leaves no
   // state on it, so that the next slot on that half does not find it complete.
