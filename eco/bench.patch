diff -ruN a/tb/ulrx_tb.sv b/tb/ulrx_tb.sv
--- a/tb/ulrx_tb.sv
+++ b/tb/ulrx_tb.sv
@@ -303,9 +303,12 @@
     return int'(slot_regs[slot][0][3:0]);
   endfunction
 
-  // A write to CTRL is refused while a carrier's BUNDLE_MAP, enabled or not,
-  // has COUNT 0 or FIRST + COUNT above 69; "" when every map is in range.
-  function automatic string map_error(logic [31:0] regs [0:REGS-1]);
+  // A write to CTRL is refused while SLOT_CFG.SYMBOLS lies outside 1 to 14 or
+  // a carrier's BUNDLE_MAP, enabled or not, has COUNT 0 or FIRST + COUNT above
+  // 69; "" when the working set is in range.
+  function automatic string set_error(logic [31:0] regs [0:REGS-1]);
+    if (regs[0][3:0] == 4'd0 || regs[0][3:0] > 4'd14)
+      return $sformatf("SLOT_CFG SYMBOLS %0d", regs[0][3:0]);
     for (int c = 0; c < 3; c++) begin
       int first;
       int count;
@@ -475,6 +478,44 @@
     apb_presetn = 1'b1;
   endtask
 
+  // A transfer that completes at edge 1 or 2 of an APB reset, counted from the
+  // first edge at which apb_presetn is sampled low. apb_pready falls only after
+  // edge 2, so the transfer is served there without wait states. The reset is
+  // left asserted.
+  task automatic transfer_at_reset_edge(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                        input int edge_index, output logic [31:0] read_data,
+                                        output logic error);
+    @(posedge apb_pclk);
+    #(APB_DRIVE_NS);
+    apb_setup(write, address, data, 4'hF);
+    if (edge_index == 2) begin
+      #(APB_PERIOD_NS * 0.31 - APB_DRIVE_NS);
+      apb_presetn = 1'b0;
+    end
+    @(posedge apb_pclk);
+    #(APB_DRIVE_NS);
+    apb_penable = 1'b1;
+    if (edge_index == 1) begin
+      #(APB_PERIOD_NS * 0.31 - APB_DRIVE_NS);
+      apb_presetn = 1'b0;
+    end
+    apb_resets++;
+    @(posedge apb_pclk);
+    if (apb_pready !== 1'b1)
+      fail($sformatf("access to %h completing at edge %0d of an APB reset: apb_pready is %b", address, edge_index,
+                     apb_pready));
+    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
+      fail($sformatf("unknown apb_pslverr or apb_prdata at address %h, edge %0d of an APB reset", address,
+                     edge_index));
+    read_data = apb_prdata;
+    error = apb_pslverr;
+    #(APB_DRIVE_NS);
+    apb_idle();
+    if (apb_low_edges != edge_index)
+      fail($sformatf("bench error, access completed at edge %0d of the APB reset instead of %0d", apb_low_edges,
+                     edge_index));
+  endtask
+
   // vector loading
   task automatic require_file(input string name);
     int fd;
@@ -568,9 +609,9 @@
           fail($sformatf("cfg.hex entry %0d writes %h, which is not in the working set", k, cfg_mem[k][43:32]));
         state[index] = cfg_mem[k][31:0];
       end
-      slot_refused[s] = map_error(state) != "";
+      slot_refused[s] = set_error(state) != "";
       if (slot_refused[s] && s == 0)
-        fail($sformatf("case %s refuses the APPLY of slot 0 (%s)", case_name, map_error(state)));
+        fail($sformatf("case %s refuses the APPLY of slot 0 (%s)", case_name, set_error(state)));
       for (int r = 0; r < REGS; r++)
         slot_regs[s][r] = slot_refused[s] ? slot_regs[s - 1][r] : state[r];
       slot_res[s] = 0;
@@ -719,8 +760,8 @@
     fail($sformatf("write of %h to %h refused 4 times", data, address));
   endtask
 
-  // A working set with a bundle map out of range is never applied, so the
-  // slot runs on the set committed before. The refusal is checked while
+  // A working set out of range is never applied, so the slot runs on the set
+  // committed before. The refusal is checked while
   // earlier slots are still in flight.
   task automatic apply_refused(input int slot);
     logic [31:0] status;
@@ -729,7 +770,7 @@
     read_expect(ADDR_STATUS, 32'h6, 1'b0, $sformatf("STATUS before the APPLY of slot %0d", slot));
     apb_write(ADDR_CTRL, 32'h1, error);
     if (!error)
-      fail($sformatf("APPLY of slot %0d with %s was not refused", slot, map_error(mirror)));
+      fail($sformatf("APPLY of slot %0d with %s was not refused", slot, set_error(mirror)));
     read_expect(ADDR_CTRL, 32'h0, 1'b0, $sformatf("CTRL after the refused APPLY of slot %0d", slot));
     read_expect(ADDR_STATUS, 32'h6, 1'b0, $sformatf("STATUS after the refused APPLY of slot %0d", slot));
     for (int r = 0; r < REGS; r++)
@@ -739,7 +780,19 @@
     if (exp_index >= slot_first_llr[slot])
       fail($sformatf("APPLY of slot %0d refused with no earlier slot in flight", slot));
     $display("slot %0d: APPLY with %s refused while LLR beat %0d of case slot %0d is due",
-             slot, map_error(mirror), exp_index, in_flight);
+             slot, set_error(mirror), exp_index, in_flight);
+  endtask
+
+  // SYMBOLS outside 1 to 14 refuses the APPLY in the same way, and the slot's
+  // own SYMBOLS is written back before the APPLY that it then runs on.
+  task automatic apply_refused_symbols(input int slot, input logic [31:0] symbols);
+    logic [31:0] kept;
+    kept = mirror[0];
+    write_config(reg_address(0), symbols);
+    mirror[0] = symbols;
+    apply_refused(slot);
+    write_config(reg_address(0), kept);
+    mirror[0] = kept;
   endtask
 
   // configuration transfer before a slot's first channel beat
@@ -767,6 +820,8 @@
       write_config(cfg_mem[k][43:32], cfg_mem[k][31:0]);
       mirror[reg_index(cfg_mem[k][43:32])] = cfg_mem[k][31:0];
     end
+    if (test_name == "cfgchange" && (slot == 1 || slot == 4))
+      apply_refused_symbols(slot, (slot == 1) ? 32'd0 : 32'd15);
     if (slot_refused[slot])
       apply_refused(slot);
     else begin
@@ -779,14 +834,18 @@
   // The set written is the one the core already runs on, so whether the APB
   // reset cancels the transfer or the core commits it, the next slot must use
   // that same set. A commit of reset values or of a mix shows as wrong LLRs.
-  // With a negative offset the reset comes in the setup phase of the APPLY,
-  // which the master then abandons.
-  task automatic apply_with_apb_reset(input int slot, input int offset);
+  // apply_edge is the edge of the APB reset at which the APPLY completes: 1 or
+  // 2 within the reset, 0 or less before the first edge that samples it. With
+  // abandon set the reset comes in the setup phase instead, and the master
+  // drops the access.
+  task automatic apply_with_apb_reset(input int slot, input int apply_edge, input bit abandon);
+    logic [31:0] data;
+    logic error;
     apb_lock();
     wait_transfer_done("transfer before an APPLY");
     for (int r = 0; r < REGS; r++)
       write_config(reg_address(r), mirror[r]);
-    if (offset < 0) begin
+    if (abandon) begin
       @(posedge apb_pclk);
       #(APB_DRIVE_NS);
       apb_setup(1'b1, ADDR_CTRL, 32'h1, 4'hF);
@@ -796,9 +855,14 @@
       @(posedge apb_pclk);
       #(APB_DRIVE_NS);
       apb_idle();
+    end else if (apply_edge >= 1) begin
+      transfer_at_reset_edge(1'b1, ADDR_CTRL, 32'h1, apply_edge, data, error);
+      if (error)
+        fail($sformatf("APPLY completing at edge %0d of the APB reset before slot %0d returned apb_pslverr",
+                       apply_edge, slot));
     end else begin
       write_ok(ADDR_CTRL, 32'h1);
-      repeat (offset)
+      repeat (-apply_edge)
         @(posedge apb_pclk);
       #(APB_PERIOD_NS * 0.31);
       apb_presetn = 1'b0;
@@ -806,13 +870,23 @@
     end
     apb_reset_release();
     working_set_lost = 1'b1;
-    read_expect(ADDR_CTRL, 32'h0, 1'b0, $sformatf("CTRL after the APB reset before slot %0d", slot));
+
+    // held in the first cycle after the reset, then served
+    apb_transfer(1'b0, ADDR_CTRL, 32'h0, 4'h0, data, error, 1'b1);
+    if (data !== 32'h0 || error)
+      fail($sformatf("CTRL read in the first cycle after the APB reset before slot %0d gave %h pslverr %b", slot,
+                     data, error));
+    require_wait_states($sformatf("CTRL read in the first cycle after the APB reset before slot %0d", slot));
     poll_status(0, 1'b0, "pending flag after the APB reset");
     poll_status(1, 1'b1, "core keeps its configuration over the APB reset");
-    if (offset < 0)
+    read_expect(ADDR_STATUS, 32'h2, 1'b0, $sformatf("STATUS after the APB reset before slot %0d", slot));
+    for (int r = 0; r < REGS; r++)
+      read_expect(reg_address(r), reg_reset(r), 1'b0,
+                  $sformatf("%s after the APB reset before slot %0d", reg_name(r), slot));
+    if (abandon)
       $display("slot %0d: APB reset asserted in the setup phase of an APPLY of the running set", slot);
     else
-      $display("slot %0d: APB reset asserted %0d APB cycles after an APPLY of the running set", slot, offset);
+      $display("slot %0d: APPLY of the running set completed at edge %0d of an APB reset", slot, apply_edge);
     apb_unlock();
   endtask
 
@@ -888,6 +962,7 @@
   // Nothing is committed before the first APPLY, so the first channel beat is
   // offered while slot 0 is configured and must wait for the commit.
   task automatic channel_driver();
+    int apply_edges [5] = '{0, 0, -1, 1, 2};
     int applied;
     int seq;
     int slot_first;
@@ -911,8 +986,8 @@
         for (int s = applied + 1; s <= seq; s++) begin
           if (cfg_first[s + 1] > cfg_first[s])
             apply_config(s);
-          if (test_name == "apb_reset" && s >= 1 && s <= 3)
-            apply_with_apb_reset(s, s - 2);
+          if (test_name == "apb_reset" && s >= 1 && s <= 5)
+            apply_with_apb_reset(s, apply_edges[s - 1], s == 1);
         end
         applied = seq;
         core_step(1);
@@ -1392,8 +1467,21 @@
 
     wait_llr_index(slot_first_llr[1] / 2);
     apb_lock();
-    apb_reset_assert();
-    apb_reset_release();
+
+    // writes served at edges 1 and 2 of the reset, and cleared at edge 3
+    for (int k = 1; k <= 2; k++) begin
+      transfer_at_reset_edge(1'b1, reg_address(0), 32'(k + 2), k, data, error);
+      if (error)
+        fail($sformatf("write completing at edge %0d of the APB reset returned apb_pslverr", k));
+      apb_reset_release();
+      if (k == 1) begin
+        read_expect(reg_address(0), reg_reset(0), 1'b0, "SLOT_CFG written at edge 1 of the APB reset");
+        poll_status(0, 1'b0, "pending flag after the APB reset");
+        poll_status(1, 1'b1, "core keeps its configuration over the APB reset");
+        read_expect(ADDR_STATUS, 32'h2, 1'b0, "STATUS after a write at edge 1 of the APB reset");
+      end
+      $display("write completed at edge %0d of an APB reset at LLR beat %0d", k, exp_index);
+    end
 
     // scratch value, the working set is written again before the next APPLY
     value = 32'h5A5A5;
@@ -1403,7 +1491,7 @@
     require_wait_states("write in the first cycle after apb_presetn rose");
     read_expect(reg_address(4), value, 1'b0, "write in the first cycle after apb_presetn rose");
     read_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL after the APB reset");
-    read_expect(reg_address(0), reg_reset(0), 1'b0, "SLOT_CFG after the APB reset");
+    read_expect(reg_address(0), reg_reset(0), 1'b0, "SLOT_CFG written at edge 2 of the APB reset");
     poll_status(0, 1'b0, "pending flag after the APB reset");
     poll_status(1, 1'b1, "core keeps its configuration over the APB reset");
     read_expect(ADDR_STATUS, 32'h2, 1'b0, "STATUS with the applied set cleared and the core running");
@@ -1496,7 +1584,7 @@
     logic [31:0] status;
     logic error;
     string broken;
-    broken = map_error(working);
+    broken = set_error(working);
     if (broken == "") begin
       write_ok(ADDR_CTRL, data);
       if (data[0])
@@ -1523,6 +1611,7 @@
     bit accepted;
     logic [11:0] unmapped [9] = '{12'h010, 12'h0FC, 12'h114, 12'h134, 12'h154, 12'h160,
                                   12'h200, 12'hFFC, 12'h00D};
+    logic [31:0] symbols_applied [2] = '{32'd1, 32'd14};
 
     apb_lock();
 
@@ -1611,12 +1700,39 @@
     write_ok(reg_address(12), expected[12]);
     expected[2] = 32'h0000_4500;
     write_ok(reg_address(2), expected[2]);
-    if (map_error(expected) != "")
-      fail({"bench error, the directed maps break the range: ", map_error(expected)});
+    if (set_error(expected) != "")
+      fail({"bench error, the directed maps break the range: ", set_error(expected)});
     write_ctrl(32'h1, expected, "FIRST + COUNT = 69");
     poll_ctrl_idle("APPLY of maps that end on bundle 68");
     read_expect(ADDR_STATUS, 32'h6, 1'b0, "STATUS after maps that end on bundle 68");
 
+    // a sum that wraps in 7 bits, and the largest fields
+    expected[7] = 32'h0000_4040;
+    write_ok(reg_address(7), expected[7]);
+    write_ctrl(32'h1, expected, "FIRST 64 COUNT 64 on enabled carrier 1");
+    expected[7] = 32'h0000_0105;
+    write_ok(reg_address(7), expected[7]);
+    expected[2] = 32'h0000_7F7F;
+    write_ok(reg_address(2), expected[2]);
+    write_ctrl(32'h1, expected, "FIRST 127 COUNT 127 on disabled carrier 0");
+    expected[2] = 32'h0000_4500;
+    write_ok(reg_address(2), expected[2]);
+
+    // SYMBOLS at and past its range
+    expected[0] = 32'd0;
+    write_ok(reg_address(0), expected[0]);
+    write_ctrl(32'h1, expected, "SYMBOLS 0");
+    expected[0] = 32'd15;
+    write_ok(reg_address(0), expected[0]);
+    write_ctrl(32'h1, expected, "SYMBOLS 15");
+    write_ctrl(32'h0, expected, "SYMBOLS 15");
+    foreach (symbols_applied[k]) begin
+      expected[0] = symbols_applied[k];
+      write_ok(reg_address(0), expected[0]);
+      write_ctrl(32'h1, expected, $sformatf("SYMBOLS %0d", symbols_applied[k]));
+      read_expect(ADDR_STATUS, 32'h6, 1'b0, $sformatf("STATUS after the APPLY of SYMBOLS %0d", symbols_applied[k]));
+    end
+
     // APPLY pending while the core is held in reset
     core_reset_set(1'b0);
     poll_status(1, 1'b0, "STATUS[1] while the core is in reset");
@@ -1709,6 +1825,33 @@
     core_reset_set(1'b1);
     expect_core_waiting("core reset after an APB reset", 0, 32'd6);
 
+    // APPLY at edges 1 and 2 of an APB reset, with the core waiting for a set.
+    // The request would rise two edges after the write, by which time the
+    // reset has cleared it, so the APPLY is cancelled and the core waits on.
+    for (int k = 1; k <= 2; k++) begin
+      logic [31:0] status;
+      core_waits = 1'b0;
+      transfer_at_reset_edge(1'b1, ADDR_CTRL, 32'h1, k, data, error);
+      if (error)
+        fail($sformatf("APPLY completing at edge %0d of the APB reset returned apb_pslverr", k));
+      apb_reset_release();
+      apb_transfer(1'b0, ADDR_CTRL, 32'h0, 4'h0, data, error, 1'b1);
+      if (data !== 32'h0 || error)
+        fail($sformatf("CTRL read after an APPLY at edge %0d of the APB reset gave %h pslverr %b", k, data, error));
+      require_wait_states($sformatf("CTRL read in the first cycle after an APPLY at edge %0d", k));
+      apb_read(ADDR_STATUS, status, error);
+      if (error || status !== 32'h0)
+        fail($sformatf("STATUS reads %h pslverr %b after an APPLY at edge %0d of the APB reset, not cancelled", status, error, k));
+      for (int r = 0; r < 4; r++)
+        read_expect(ADDR_STATUS, status, 1'b0, $sformatf("STATUS after an APPLY at edge %0d of the APB reset", k));
+      for (int r = 0; r < REGS; r++)
+        read_expect(reg_address(r), reg_reset(r), 1'b0,
+                    $sformatf("%s after an APPLY at edge %0d of the APB reset", reg_name(r), k));
+      $display("APPLY at edge %0d of an APB reset, core waiting: cancelled (STATUS %h)", k, status);
+      core_waits = 1'b1;
+      expect_core_waiting($sformatf("core after an APPLY at edge %0d of an APB reset", k), 0, 32'd6);
+    end
+
     // APB reset cancels an APPLY that the core, held in reset, cannot take
     core_reset_set(1'b0);
     write_ok(ADDR_CTRL, 32'h1);
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -406,7 +406,7 @@
         previous = plan.cfg
         for address, value in writes:
             cfg_lines.append(hex_line((seq << 44) | (address << 32) | value, 52))
-        refused = not model.map_in_range(plan.cfg)
+        refused = not model.set_in_range(plan.cfg)
         applied = model.applied_config(plan.cfg, applied)
         if applied is None:
             raise ValueError("case %s: the APPLY of slot 0 is refused" % spec.name)
@@ -437,8 +437,11 @@
         equalizer_cycles.append(cycles)
         iq_counts.append(len(iq))
         info.append("Slot %d (slot number %d), register writes %d:" % (seq, plan.slot_number, len(writes)))
-        if refused:
+        if refused and not model.map_in_range(plan.cfg):
             info.append("  APPLY refused, the working set has a bundle map out of range:")
+        elif refused:
+            info.append("  APPLY refused, the working set has SYMBOLS %d:" % plan.cfg.symbols)
+        if refused:
             info.extend("  " + line for line in slot_summary(plan.cfg))
             info.append("  the slot runs on the set applied before:")
         info.extend(slot_summary(cfg))
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -205,13 +205,27 @@
     cfg = model.SlotConfig()
     assert model.map_in_range(cfg)
     for first, count, good in ((68, 1, True), (0, 69, True), (60, 9, True), (60, 10, False),
-                               (5, 0, False), (68, 60, False)):
+                               (5, 0, False), (68, 60, False), (64, 64, False),
+                               (127, 127, False)):
         bad = cfg.copy()
         bad.carriers[1] = model.CarrierConfig(False, 1, model.MOD_QPSK, first, count)
         assert model.map_in_range(bad) == good, (first, count)
         assert model.applied_config(bad, cfg) is (bad if good else cfg)
 
 
+def test_symbols_range():
+    cfg = model.SlotConfig(symbols=3)
+    for symbols, good in ((0, False), (1, True), (14, True), (15, False)):
+        working = model.config_from_registers({model.ADDR_SLOT_CFG: symbols})
+        assert working.symbols == symbols
+        assert model.map_in_range(working)
+        assert model.set_in_range(working) == good, symbols
+        assert model.applied_config(working, cfg) is (working if good else cfg)
+    bad_map = cfg.copy()
+    bad_map.carriers[2] = model.CarrierConfig(False, 1, model.MOD_QPSK, 64, 64)
+    assert not model.set_in_range(bad_map)
+
+
 if __name__ == "__main__":
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
     for test in tests:
diff -ruN a/model/ulrx_model.py b/model/ulrx_model.py
--- a/model/ulrx_model.py
+++ b/model/ulrx_model.py
@@ -496,9 +496,14 @@
                for c in cfg.carriers)
 
 
+def set_in_range(cfg):
+    """Whether CTRL can be written: SYMBOLS within 1 to 14 and every bundle map in range."""
+    return 1 <= cfg.symbols <= 14 and map_in_range(cfg)
+
+
 def applied_config(working, applied):
     """The set a write of APPLY leaves applied: the working set, or the old set if it is refused."""
-    return working if map_in_range(working) else applied
+    return working if set_in_range(working) else applied
 
 
 def register_writes(cfg, previous=None):
@@ -773,8 +778,8 @@
     """Runs the model on a case's register writes and input beats.
 
     Returns the case and the expected output beats by sequential slot. A slot
-    whose working set has a bundle map out of range runs on the set applied
-    before it, because its write of APPLY is refused.
+    whose working set has SYMBOLS or a bundle map out of range runs on the set
+    applied before it, because its write of APPLY is refused.
     """
     case = read_case(folder)
     registers = {}
diff -ruN a/tests/unit/config/config_tb.sv b/tests/unit/config/config_tb.sv
--- a/tests/unit/config/config_tb.sv
+++ b/tests/unit/config/config_tb.sv
@@ -223,8 +223,11 @@
     penable = 1'b0;
   endtask
 
-  // A CTRL write is refused while a bundle map of the working set breaks its range.
-  function automatic bit maps_in_range();
+  // A CTRL write is refused while SYMBOLS or a bundle map of the working set breaks its range.
+  function automatic bit set_in_range();
+    if (model_working[0][3:0] == 4'd0 || model_working[0][3:0] > 4'd14) begin
+      return 1'b0;
+    end
     for (int c = 0; c < 3; c++) begin
       if (model_working[2 + 5 * c][14:8] == 7'd0
           || int'(model_working[2 + 5 * c][6:0]) + int'(model_working[2 + 5 * c][14:8]) > 69) begin
@@ -241,7 +244,7 @@
     int          waits;
     int          index;
     logic        refused;
-    refused = refused_pending || (address == CTRL && !maps_in_range());
+    refused = refused_pending || (address == CTRL && !set_in_range());
     apb_access(1'b1, address, data, strobe, read_data, error, waits);
     check({name, " wait states"}, waits, expected_waits);
     check({name, " pslverr"}, error, refused);
@@ -331,10 +334,11 @@
     -> pin_change;
   endtask
 
-  // bundle maps in range, the other fields random
-  task automatic valid_maps(input string name);
+  // SYMBOLS and bundle maps in range, the other fields random
+  task automatic valid_ranges(input string name);
     int first;
     int count;
+    apb_write(name, SLOT_CFG, ($urandom & 32'hFFFF_FFF0) | 32'($urandom_range(14, 1)), 4'b1111, 1'b0);
     for (int c = 0; c < 3; c++) begin
       first = $urandom_range(68, 0);
       count = $urandom_range(69 - first, 1);
@@ -347,7 +351,7 @@
     for (int i = 0; i < 16; i++) begin
       apb_write(name, working_set[i], $urandom, 4'b1111, 1'b0);
     end
-    valid_maps(name);
+    valid_ranges(name);
   endtask
 
   // commit monitor
@@ -457,7 +461,7 @@
       apb_write("strobe write", working_set[i], $urandom, 4'($urandom), 1'b0);
     end
     read_working_set("strobe write");
-    valid_maps("strobe write maps");
+    valid_ranges("strobe write maps");
     apb_write("write ID", ID, 32'hFFFF_FFFF, 4'b1111, 1'b0);
     apb_read("ID kept", ID, 32'h554C_5258, 1'b0);
     apb_write("write STATUS", STATUS, 32'hFFFF_FFFF, 4'b1111, 1'b0);
@@ -527,6 +531,38 @@
     check("map 69 committed", cfg, cfg_of(model_applied));
   endtask
 
+  // SYMBOLS past its range
+  // SYMBOLS 0 and 15 refuse any CTRL write and change nothing; 1 and 14 are applied.
+  task automatic test_symbols_refused();
+    kept = cfg;
+    rises = pending_rises;
+    apb_write("SYMBOLS 0", SLOT_CFG, 32'd0, 4'b1111, 1'b0);
+    apb_write("apply SYMBOLS 0", CTRL, 32'd1, 4'b0001, 1'b0);
+    apb_read("CTRL after SYMBOLS 0", CTRL, 32'd0, 1'b0);
+    apb_read("STATUS after SYMBOLS 0", STATUS, 32'd6, 1'b0);
+    apb_write("SYMBOLS 15", SLOT_CFG, 32'hFFFF_FFFF, 4'b0001, 1'b0);
+    apb_write("apply SYMBOLS 15", CTRL, 32'd1, 4'b1111, 1'b0);
+    apb_write("clear SYMBOLS 15", CTRL, 32'd0, 4'b1111, 1'b0);
+    apb_read("SYMBOLS 15 kept", SLOT_CFG, 32'd15, 1'b0);
+    apb_cycles(8);
+    check("refused SYMBOLS kept out", cfg, kept);
+    check("refused SYMBOLS no pending", apply_pending, 1'b0);
+    check("refused SYMBOLS no transfer", pending_rises, rises);
+    read_working_set("refused SYMBOLS");
+    apb_write("SYMBOLS 1", SLOT_CFG, 32'd1, 4'b1111, 1'b0);
+    apb_write("apply SYMBOLS 1", CTRL, 32'd1, 4'b0001, 1'b0);
+    wait_idle("SYMBOLS 1");
+    check("SYMBOLS 1 committed", cfg, cfg_of(model_applied));
+    check("SYMBOLS 1 in the core", cfg.symbols, 4'd1);
+    apb_write("SYMBOLS 14", SLOT_CFG, 32'd14, 4'b1111, 1'b0);
+    apb_write("apply SYMBOLS 14", CTRL, 32'd1, 4'b0001, 1'b0);
+    wait_idle("SYMBOLS 14");
+    check("SYMBOLS 14 committed", cfg, cfg_of(model_applied));
+    check("SYMBOLS 14 in the core", cfg.symbols, 4'd14);
+    check("SYMBOLS 1 and 14 transfers", pending_rises, rises + 2);
+    apb_read("STATUS after SYMBOLS 14", STATUS, 32'd6, 1'b0);
+  endtask
+
   // APB reset in mid-transfer, before the request rises
   // apb_presetn falls in the access phase of the APPLY write. The write completes and APPLY
   // is pending for one cycle, and then the synchronized reset clears it before the request rises.
@@ -817,6 +853,7 @@
     test_apply();
     test_refused();
     test_map_refused();
+    test_symbols_refused();
     test_apb_reset_early();
     test_apb_reset_count();
     test_apb_reset_late();
