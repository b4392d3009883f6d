--- a/rtl/ulrx_channel_in.sv
+++ b/rtl/ulrx_channel_in.sv
@@ -107,7 +107,7 @@
   // the end of that slot. When the APB domain was reset as well, the streams are taken to
   // start afresh at a slot boundary.
   typedef enum logic [1:0] {
-    WAIT_CONFIG,
+    RESTART,
     DISCARD,
     RUN
   } mode_t;
@@ -115,11 +115,13 @@
   mode_t mode;
   logic  reset_together;
 
+  // The flag covers exactly the edges of this core reset: it is cleared outside the reset, and
+  // the mode is decided at the first edge after it. The streams stay held until a set is committed.
   always_ff @(posedge clk) begin
     if (rst) begin
-      reset_together <= apb_reset;
-    end else if (!cfg_valid) begin
       reset_together <= reset_together || apb_reset;
+    end else begin
+      reset_together <= 1'b0;
     end
   end
 
@@ -129,9 +131,9 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      mode <= WAIT_CONFIG;
+      mode <= RESTART;
     end else begin
-      if (mode == WAIT_CONFIG && cfg_valid) begin
+      if (mode == RESTART) begin
         mode <= reset_together ? RUN : DISCARD;
       end else if (discard_end) begin
         mode <= RUN;
@@ -147,6 +149,7 @@
   logic [6:0] bundle_offset;
   logic [3:0] beat;
   logic       start_slot;
+  logic       start_hold;
   logic       start_half;
 
   slot_cfg_t  framing_cfg;
@@ -160,6 +163,11 @@
   assign start_half = head_user[0];
   assign start_slot = mode == RUN && !in_slot && count != 2'd0 && !half_held[start_half];
 
+  // A slot without carrier is framed and sent to the engine, but holds no half and leaves no
+  // state on it, so that the next slot on that half does not find it complete.
+  assign start_hold = start_slot
+                   && (cfg.carrier[0].enable || cfg.carrier[1].enable || cfg.carrier[2].enable);
+
   assign framing_cfg = half_cfg[slot_half];
 
   always_comb begin
@@ -272,10 +280,10 @@
           half_iq_done[h] <= 1'b0;
           last_sent[h] <= 1'b0;
         end else begin
-          if (start_slot && start_half == 1'(h)) begin
+          if (start_hold && start_half == 1'(h)) begin
             half_held[h] <= 1'b1;
           end
-          if (slot_sent && slot_half == 1'(h)) begin
+          if (slot_sent && slot_half == 1'(h) && |enables) begin
             last_sent[h] <= 1'b1;
           end
           if (last_sent[h] && !in_engine[h]) begin
@@ -303,7 +311,7 @@
 
   always_comb begin
     for (int h = 0; h < 2; h++) begin
-      held_next[h] = !release_half[h] && (half_held[h] || (start_slot && start_half == 1'(h)));
+      held_next[h] = !release_half[h] && (half_held[h] || (start_hold && start_half == 1'(h)));
     end
   end
 
