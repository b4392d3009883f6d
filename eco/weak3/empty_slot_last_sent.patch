Weaker copy of the ECO 3 RTL patch: a slot without carrier holds no half but still marks it last-sent, so the next slot on that half finds it complete before its weights (make eco3-bench-weak; must fail: cfgchange mods)
--- a/rtl/ulrx_channel_in.sv
+++ b/rtl/ulrx_channel_in.sv
@@ -283,7 +283,7 @@
           if (start_hold && start_half == 1'(h)) begin
             half_held[h] <= 1'b1;
           end
-          if (slot_sent && slot_half == 1'(h) && |enables) begin
+          if (slot_sent && slot_half == 1'(h)) begin
             last_sent[h] <= 1'b1;
           end
           if (last_sent[h] && !in_engine[h]) begin
