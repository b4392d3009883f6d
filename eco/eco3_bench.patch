diff -ruN a/tb/ulrx_tb.sv b/tb/ulrx_tb.sv
--- a/tb/ulrx_tb.sv
+++ b/tb/ulrx_tb.sv
@@ -26,6 +26,9 @@
   localparam int LONG_RESET_EDGES = 16;
   localparam int SHORT_RESET_EDGES = 3;
   localparam int SHORT_RESET_DELAY = 132;
+  localparam int POWER_UP_APB_LEAD = 5;
+  localparam int BOTH_RESET_BEATS = 4;
+  localparam int EMPTY_IQ_WAIT_CYCLES = 400;
   localparam int BUNDLES = 69;
   localparam int LATENCY_LIMIT = 15;
   localparam int RE_SPREAD_LIMIT = 4;
@@ -125,6 +128,7 @@
   // run settings
   string test_name;
   string case_name;
+  string extra_case;
   string case_dir;
   int    seed;
   real   period_ns;
@@ -198,6 +202,20 @@
   longint bundle_end_cycle;
   longint first_bundle_cycle;
   longint disabled_slot_cycle;
+  bit    apply_first;
+  bit    apply_ahead;
+  int    ahead_slot;
+  bit    ahead_done;
+  bit    upstream_reset;
+  bit    iq_prelude_done;
+  int    case_first_beat;
+  longint first_channel_cycle [0:SLOT_MAX];
+  longint first_iq_cycle [0:SLOT_MAX];
+  int    slot_iq_beats [0:SLOT_MAX];
+  int    held_empty_beats [0:SLOT_MAX];
+  int    channel_wait_slot;
+  int    channel_wait_for;
+  int    reloads_cancelled;
   longint cycle;
   int    idle_cycles;
   int    stall_left;
@@ -219,7 +237,8 @@
   endfunction
 
   task automatic fail(input string message);
-    $display("BENCH FAIL %s: %s (at %.3f ns, core cycle %0d)", test_name, message, $realtime, cycle);
+    $display("BENCH FAIL %s: %s%s (at %.3f ns, core cycle %0d)", test_name,
+             (extra_case == "") ? "" : {"case ", extra_case, ": "}, message, $realtime, cycle);
     $error("%s", message);
     $finish;
   endtask
@@ -592,6 +611,10 @@
         k++;
       slot_first_llr[s] = k;
     end
+    for (int s = 0; s <= SLOT_MAX; s++)
+      slot_iq_beats[s] = 0;
+    for (k = 0; k < iq_count; k++)
+      slot_iq_beats[int'(iq_mem[k][285:278])]++;
 
     // beat of each LLR entry within its carrier's symbol
     for (k = 0; k < llr_count; k++)
@@ -633,7 +656,7 @@
 
   // coverage the run needs from its case
   task automatic check_case_content();
-    case (test_name)
+    case ((extra_case == "") ? test_name : case_name)
       "mods": begin
         bit seen [4][4];
         foreach (seen[m, l])
@@ -737,6 +760,35 @@
         if (slot_count < 4)
           fail($sformatf("case %s needs at least 4 slots", case_name));
       end
+      "empty_qpsk", "empty_64qam": begin
+        int found;
+        found = 0;
+        for (int s = 1; s + 2 < slot_count; s++)
+          if (!carrier_on(s, 0) && !carrier_on(s, 1) && !carrier_on(s, 2) && carrier_count(s, 0) >= 3
+              && slot_res[s + 1] > 0 && slot_res[s + 2] > 0)
+            found++;
+        if (found == 0)
+          fail($sformatf("case %s has no slot without carrier of 3 bundles or more before two slots with carriers",
+                         case_name));
+      end
+      "empty_iq": begin
+        int found;
+        found = 0;
+        for (int s = 1; s + 1 < slot_count; s++)
+          if (slot_res[s] == 0 && slot_iq_beats[s] > 0 && slot_res[s + 1] > 0)
+            found++;
+        if (found < 2)
+          fail($sformatf("case %s has %0d slots without carrier that carry IQ before a slot with carriers, needs 2",
+                         case_name, found));
+      end
+      "reset_both": begin
+        if (slot_count < 2)
+          fail($sformatf("case %s needs at least 2 slots", case_name));
+      end
+      "reset_reload", "reload_cancel": begin
+        if (slot_count < 12)
+          fail($sformatf("case %s needs at least 12 slots", case_name));
+      end
       default: begin
       end
     endcase
@@ -820,7 +872,7 @@
       write_config(cfg_mem[k][43:32], cfg_mem[k][31:0]);
       mirror[reg_index(cfg_mem[k][43:32])] = cfg_mem[k][31:0];
     end
-    if (test_name == "cfgchange" && (slot == 1 || slot == 4))
+    if (test_name == "cfgchange" && extra_case == "" && (slot == 1 || slot == 4))
       apply_refused_symbols(slot, (slot == 1) ? 32'd0 : 32'd15);
     if (slot_refused[slot])
       apply_refused(slot);
@@ -969,9 +1021,11 @@
     bit lost;
     applied = 0;
     slot_first = 0;
-    if (test_name == "cfgchange") begin
+    if (test_name == "cfgchange" && extra_case == "") begin
       send_disabled_slot();
       apply_config(0);
+    end else if (apply_first) begin
+      apply_config(0);
     end else begin
       fork
         apply_config(0);
@@ -984,9 +1038,12 @@
       if (seq > applied) begin
         s_ch_tvalid = 1'b0;
         for (int s = applied + 1; s <= seq; s++) begin
-          if (cfg_first[s + 1] > cfg_first[s])
+          if (s == ahead_slot)
+            while (!ahead_done)
+              @(posedge clk);
+          else if (cfg_first[s + 1] > cfg_first[s])
             apply_config(s);
-          if (test_name == "apb_reset" && s >= 1 && s <= 5)
+          if (test_name == "apb_reset" && extra_case == "" && s >= 1 && s <= 5)
             apply_with_apb_reset(s, apply_edges[s - 1], s == 1);
         end
         applied = seq;
@@ -999,12 +1056,34 @@
           core_step(1 + int'(random_ch[15:8]) % 12);
         end
       end
+      if (i == slot_first && seq == channel_wait_slot) begin
+        s_ch_tvalid = 1'b0;
+        while (first_iq_cycle[channel_wait_for] < 0
+               || cycle < first_iq_cycle[channel_wait_for] + longint'(EMPTY_IQ_WAIT_CYCLES))
+          core_step(1);
+      end
       offer_channel(i);
       @(posedge clk);
       while (s_ch_tready !== 1'b1)
         @(posedge clk);
+      if (i == slot_first && first_channel_cycle[seq] < 0)
+        first_channel_cycle[seq] = cycle;
       if (i == ch_count - 1 || int'(ch_mem[i + 1][277:270]) != seq)
         ch_done_slot = seq;
+
+      // next slot's set applied while this slot's beats go on
+      if (apply_ahead && i == slot_first && seq + 1 < slot_count && cfg_first[seq + 2] > cfg_first[seq + 1]) begin
+        ahead_slot = seq + 1;
+        ahead_done = 1'b0;
+        fork
+          begin
+            apply_config(ahead_slot);
+            ahead_done = 1'b1;
+            $display("slot %0d: set applied at core cycle %0d, while the channel beats of slot %0d go on", ahead_slot,
+                     cycle, ahead_slot - 1);
+          end
+        join_none
+      end
       if ((i - slot_first) % 9 == 8)
         check_engine_rate(i);
 
@@ -1029,9 +1108,17 @@
     s_ch_tvalid = 1'b0;
   endtask
 
+  function automatic int next_open_slot(input int seq);
+    int next;
+    next = seq + 1;
+    while (next < slot_count && slot_res[next] == 0)
+      next++;
+    return next;
+  endfunction
+
   task automatic iq_driver();
     int seq;
-    if (test_name == "cfgchange")
+    if (test_name == "cfgchange" && extra_case == "")
       while (disabled_slot_cycle < 0
              || cycle < disabled_slot_cycle + longint'(ENGINE_LIMIT_CYCLES + HALF_RELEASE_CYCLES))
         @(posedge clk);
@@ -1044,6 +1131,9 @@
         end
       end
       iq_index = i;
+      seq = int'(iq_mem[i][285:278]);
+      if (first_iq_cycle[seq] < 0)
+        first_iq_cycle[seq] = cycle;
       s_iq_tvalid = 1'b1;
       s_iq_tdata = iq_mem[i][255:0];
       s_iq_tuser = iq_mem[i][276:256];
@@ -1054,7 +1144,6 @@
 
       // weights of a slot cannot be complete before its last channel beat,
       // except for the slots that a core reset has the block discard
-      seq = int'(iq_mem[i][285:278]);
       if (!rst_n) begin
         if (resync_pending)
           $display("core reset %0d: IQ beat %0d lost in the reset", core_resets, i);
@@ -1069,6 +1158,15 @@
                          i, seq, core_resets));
         else if (early_beats > 2)
           fail($sformatf("IQ beat %0d of case slot %0d accepted before the last channel beat of its slot", i, seq));
+
+        // IQ of a slot without carrier finds no open half before the first
+        // channel beat of the next slot with carriers
+        if (slot_res[seq] == 0 && first_channel_cycle[next_open_slot(seq)] < 0) begin
+          held_empty_beats[seq]++;
+          if (held_empty_beats[seq] > 2)
+            fail($sformatf("IQ beat %0d of case slot %0d, which has no carrier, accepted before the first channel beat of slot %0d",
+                           i, seq, next_open_slot(seq)));
+        end
       end
       #(period_ns * 0.2);
     end
@@ -1440,6 +1538,10 @@
   task automatic scenario_core_stall();
     int stalled;
     int waited;
+    wait_llr_index(slot_first_llr[1]);
+    $display("slot 0 checked whole after power-up with apb_presetn released %0d APB cycles before rst_n",
+             POWER_UP_APB_LEAD);
+    extra_case = "";
     wait_llr_index((slot_first_llr[1] + slot_first_llr[2]) / 2);
     llr_hold = 1'b1;
     stalled = 0;
@@ -1500,6 +1602,309 @@
     $display("APB reset in mid-traffic at LLR beat %0d", exp_index);
   endtask
 
+  // cases after the run's own traffic
+  // Each case starts from slot 0 on its own case folder with both halves free,
+  // and every failure from then on names it.
+  task automatic start_case(input string name);
+    extra_case = name;
+    case_name = name;
+    case_dir = {"tests/cases/", name};
+    load_case();
+    check_case_content();
+    exp_index = 0;
+    ch_index = 0;
+    iq_index = 0;
+    ch_done_slot = -1;
+    resync_slot = -1;
+    last_seq_seen = -1;
+    early_beats = 0;
+    beats_since_reset = 0;
+    first_bundle_cycle = -1;
+    channel_steady = 1'b0;
+    ahead_slot = -1;
+    ahead_done = 1'b1;
+    apply_first = 1'b1;
+    apply_ahead = 1'b0;
+    llr_ready_percent = 100;
+    llr_stall_permille = 0;
+    gap_percent = 0;
+    case_first_beat = beats_checked;
+    clear_slot_cycles();
+  endtask
+
+  task automatic clear_slot_cycles();
+    for (int s = 0; s <= SLOT_MAX; s++) begin
+      first_channel_cycle[s] = -1;
+      first_iq_cycle[s] = -1;
+      held_empty_beats[s] = 0;
+    end
+  endtask
+
+  task automatic finish_case();
+    while (exp_index < llr_count || llr_suspended)
+      @(posedge clk);
+    repeat (DRAIN_CYCLES)
+      @(posedge clk);
+    $display("case %s: %0d LLR beats checked, %0d core resets, %0d APB resets in the run", case_name,
+             beats_checked - case_first_beat, core_resets, apb_resets);
+    extra_case = "";
+  endtask
+
+  // slot without carrier
+  // Each slot's set is applied once the slot before has started, and the IQ
+  // stream runs on, so the IQ of the slot after the one without carrier comes
+  // while that slot's bundles are still in the weight engine.
+  task automatic case_empty_slot(input string name);
+    start_case(name);
+    apply_ahead = 1'b1;
+    fork
+      channel_driver();
+      iq_driver();
+    join
+    finish_case();
+  endtask
+
+  // IQ for slots without carrier
+  // The IQ of one such slot is offered ahead of the next slot's first channel
+  // beat and must wait for it, and that of another comes after it. Both are
+  // discarded, and the slots after them must give their own LLRs. The channel
+  // beats of the slot after the first one without carrier are held back until
+  // its IQ has waited, so that the IQ waits after the channel beats of its own
+  // slot have gone, with no half open.
+  task automatic case_empty_iq();
+    bit early;
+    bit late;
+    start_case("empty_iq");
+    apply_ahead = 1'b1;
+    for (int s = slot_count - 2; s >= 0; s--)
+      if (slot_res[s] == 0 && slot_iq_beats[s] > 0) begin
+        channel_wait_for = s;
+        channel_wait_slot = next_open_slot(s);
+      end
+    fork
+      channel_driver();
+      iq_driver();
+    join
+    early = 1'b0;
+    late = 1'b0;
+    for (int s = 0; s < slot_count; s++)
+      if (slot_res[s] == 0 && slot_iq_beats[s] > 0) begin
+        longint lead;
+        string side;
+        lead = first_channel_cycle[next_open_slot(s)] - first_iq_cycle[s];
+        early |= lead > 0;
+        late |= lead < 0;
+        side = (lead < 0) ? "after" : "before";
+        $display("case slot %0d without carrier: first of %0d IQ beats offered %0d cycles %s the first channel beat of slot %0d, %0d taken before it",
+                 s, slot_iq_beats[s], (lead < 0) ? -lead : lead, side, next_open_slot(s), held_empty_beats[s]);
+      end
+    if (!early)
+      fail("no IQ of a slot without carrier offered ahead of the next slot's first channel beat");
+    if (!late)
+      fail("no IQ of a slot without carrier offered after the next slot's first channel beat");
+    channel_wait_slot = -1;
+    finish_case();
+  endtask
+
+  task automatic iq_prelude();
+    for (int i = 0; i < iq_count && !upstream_reset; i++) begin
+      iq_index = i;
+      s_iq_tvalid = 1'b1;
+      s_iq_tdata = iq_mem[i][255:0];
+      s_iq_tuser = iq_mem[i][276:256];
+      s_iq_tlast = iq_mem[i][277];
+      @(posedge clk);
+      while (s_iq_tready !== 1'b1 && !upstream_reset)
+        @(posedge clk);
+      #(period_ns * 0.2);
+    end
+    iq_prelude_done = 1'b1;
+  endtask
+
+  // both domains reset in slot 0
+  // The APB reset lies well inside the core reset, and the upstream blocks are
+  // reset with the block, so both streams start again from slot 0, and slot 0
+  // must come whole. The APB reset has cleared the applied set, so the streams
+  // are held until software applies it again.
+  task automatic case_reset_both();
+    start_case("reset_both");
+    apply_config(0);
+    upstream_reset = 1'b0;
+    iq_prelude_done = 1'b0;
+    fork
+      iq_prelude();
+    join_none
+    for (int i = 0; i < BOTH_RESET_BEATS; i++) begin
+      offer_channel(i);
+      @(posedge clk);
+      while (s_ch_tready !== 1'b1)
+        @(posedge clk);
+      #(period_ns * 0.2);
+    end
+    offer_channel(BOTH_RESET_BEATS);
+    apb_lock();
+    core_resets++;
+    $display("core reset %0d with an APB reset inside it, channel beat %0d, IQ beat %0d of case slot 0",
+             core_resets, ch_index, iq_index);
+    #(period_ns * 0.1);
+    rst_n = 1'b0;
+    repeat (RESET_LAG_EDGES + 2)
+      @(posedge clk);
+    upstream_reset = 1'b1;
+    while (!iq_prelude_done)
+      @(posedge clk);
+    s_ch_tvalid = 1'b0;
+    s_iq_tvalid = 1'b0;
+
+    repeat (2)
+      @(posedge apb_pclk);
+    #(APB_PERIOD_NS * 0.31);
+    apb_presetn = 1'b0;
+    apb_resets++;
+    repeat (SHORT_RESET_EDGES)
+      @(posedge apb_pclk);
+    #(APB_DRIVE_NS);
+    apb_presetn = 1'b1;
+    working_set_lost = 1'b1;
+
+    // the APB reset reaches the core well before rst_n rises
+    repeat (APB_SYNC_EDGES + 4)
+      @(posedge apb_pclk);
+    core_reset_set(1'b1);
+    apb_unlock();
+    $display("core reset %0d: rst_n rose %0d APB cycles after apb_presetn, both streams start again from slot 0",
+             core_resets, APB_SYNC_EDGES + 4);
+
+    exp_index = 0;
+    ch_index = 0;
+    iq_index = 0;
+    apply_first = 1'b0;
+    fork
+      channel_driver();
+      iq_driver();
+    join
+    finish_case();
+  endtask
+
+  // APB reset during the reload
+  // A core reset in the middle of a slot's channel beats, and after it an APB
+  // reset first sampled low at APB edge 3, 4 or 5 after rst_n rose (1 or 2 in
+  // case reload_cancel), while the core reloads its set. The APB reset comes
+  // after the core reset, so the core must discard up to the end of the slot,
+  // whether the reload was committed before the APB reset or cancelled by it
+  // and applied again. The interface names no edge that divides the two, so
+  // STATUS tells which it was. A cancelled reload leaves the core waiting, with
+  // the streams held from the rise of rst_n, until software applies a set.
+  task automatic core_reset_in_reload(input int slot, input int apb_edge);
+    logic [31:0] data;
+    logic error;
+    bit committed;
+    string outcome;
+    real rise_ns;
+    apb_lock();
+    resync_pending = 1'b1;
+    core_resets++;
+    early_beats = 0;
+    reset_ports = "";
+    $display("core reset %0d in the channel beats of case slot %0d, channel beat %0d, LLR beat %0d",
+             core_resets, slot, ch_index, exp_index);
+    rst_n = 1'b0;
+    repeat (SHORT_RESET_EDGES)
+      @(posedge clk);
+    #(period_ns * 0.4);
+    rst_n = 1'b1;
+    rise_ns = $realtime;
+    first_take_ns = -1.0;
+    $display("core reset %0d ports (valid, ready):%s", core_resets, reset_ports);
+
+    repeat (apb_edge - 1)
+      @(posedge apb_pclk);
+    #(APB_PERIOD_NS * 0.31);
+    apb_presetn = 1'b0;
+    apb_resets++;
+    repeat (SHORT_RESET_EDGES)
+      @(posedge apb_pclk);
+    #(APB_DRIVE_NS);
+    apb_presetn = 1'b1;
+    working_set_lost = 1'b1;
+
+    // Software applies the running set again in either case, so that the
+    // next core reset finds a valid applied set.
+    committed = 1'b0;
+    for (int k = 0; k < 4 && !committed; k++) begin
+      apb_read(ADDR_STATUS, data, error);
+      if (error || (data !== 32'h0 && data !== 32'h2))
+        fail($sformatf("STATUS reads %h pslverr %b after an APB reset in the reload", data, error));
+      committed = data[1];
+    end
+    outcome = committed ? "committed before it" : "cancelled";
+    if (!committed) begin
+      reloads_cancelled++;
+      if (first_take_ns >= 0.0)
+        fail($sformatf("core reset %0d: %s beat taken %.1f ns after rst_n rose, although the APB reset cancelled the reload",
+                       core_resets, first_take, first_take_ns - rise_ns));
+      core_waits = 1'b1;
+      expect_core_waiting($sformatf("core reset %0d, reload cancelled by the APB reset", core_resets), 0, mirror[0]);
+    end
+    restore_working_set();
+    write_ok(ADDR_CTRL, 32'h1);
+    poll_ctrl_idle("APPLY after an APB reset in the reload");
+    poll_status(1, 1'b1, "APPLY after an APB reset in the reload");
+    $display("core reset %0d: APB reset from APB edge %0d after rst_n rose, reload %s", core_resets, apb_edge,
+             outcome);
+    apb_unlock();
+  endtask
+
+  task automatic scenario_reset_reload(input bit cancel);
+    int apb_edges [3];
+    int slot;
+    int first;
+    int last;
+    apb_edges = cancel ? '{1, 2, 1} : '{3, 4, 5};
+    slot = 1;
+    foreach (apb_edges[k]) begin
+      if (slot + 1 >= slot_count)
+        fail($sformatf("case %s has too few slots for core reset %0d", case_name, core_resets + 1));
+      first = 0;
+      while (int'(ch_mem[first][277:270]) < slot)
+        first++;
+      last = first;
+      while (int'(ch_mem[last + 1][277:270]) == slot)
+        last++;
+      while (ch_index < (first + last) / 2)
+        @(posedge clk);
+      #(period_ns * 0.3);
+      core_reset_in_reload(slot, apb_edges[k]);
+      check_resumed($sformatf("core reset %0d", core_resets));
+      slot = int'(ch_mem[ch_index][277:270]) + 1;
+    end
+  endtask
+
+  task automatic case_reset_reload();
+    start_case("reset_reload");
+    fork
+      channel_driver();
+      iq_driver();
+      scenario_reset_reload(1'b0);
+    join
+    finish_case();
+  endtask
+
+  // reloads cancelled by the APB reset
+  task automatic case_reload_cancel();
+    start_case("reload_cancel");
+    reloads_cancelled = 0;
+    fork
+      channel_driver();
+      iq_driver();
+      scenario_reset_reload(1'b1);
+    join
+    if (reloads_cancelled == 0)
+      fail("no reload was cancelled by its APB reset");
+    $display("case %s: %0d of %0d reloads cancelled by the APB reset", case_name, reloads_cancelled, core_resets);
+    finish_case();
+  endtask
+
   task automatic scenario();
     case (test_name)
       "core_reset": scenario_core_reset();
@@ -1956,6 +2361,17 @@
     bundle_end_cycle = 0;
     first_bundle_cycle = -1;
     disabled_slot_cycle = -1;
+    extra_case = "";
+    apply_first = 1'b0;
+    apply_ahead = 1'b0;
+    ahead_slot = -1;
+    ahead_done = 1'b1;
+    upstream_reset = 1'b0;
+    iq_prelude_done = 1'b0;
+    clear_slot_cycles();
+    channel_wait_slot = -1;
+    channel_wait_for = 0;
+    reloads_cancelled = 0;
     cycle = 0;
     idle_cycles = 0;
     stall_left = 0;
@@ -2015,6 +2431,13 @@
       @(posedge apb_pclk);
     #(APB_PERIOD_NS * 0.27);
     apb_presetn = 1'b1;
+
+    // power-up with the APB domain released first
+    if (test_name == "core_stall") begin
+      extra_case = "powerup_apb_first";
+      repeat (POWER_UP_APB_LEAD)
+        @(posedge apb_pclk);
+    end
     if (test_name != "registers")
       core_reset_set(1'b1);
 
@@ -2024,6 +2447,16 @@
     end
     else
       run_traffic();
+    case (test_name)
+      "cfgchange": case_empty_slot("empty_qpsk");
+      "mods": case_empty_slot("empty_64qam");
+      "smoke": case_empty_iq();
+      "codeblocks": case_reload_cancel();
+      "core_reset": case_reset_both();
+      "apb_reset": case_reset_reload();
+      default: begin
+      end
+    endcase
     if (test_name == "workload" || test_name == "qam256")
       report_throughput();
     $display("FIGURE cycles %0d", cycle);
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -26,6 +26,8 @@
     bundle_overrides: dict = field(default_factory=dict)
     # (symbol, carrier, prb, antenna) beats sent with exponent 15 and random mantissas
     saturated_beats: list = field(default_factory=list)
+    # IQ sent for a slot without carrier, framed by carrier 0's BUNDLE_MAP for SYMBOLS symbols
+    empty_slot_iq: bool = False
 
 
 @dataclass
@@ -75,6 +77,17 @@
     return SlotConfig(symbols, [c0, c1, c2])
 
 
+def no_carrier(cfg, first, count, symbols):
+    """A copy of cfg with every carrier disabled and carrier 0's map moved."""
+    empty = cfg.copy()
+    empty.symbols = symbols
+    for cfg_carrier in empty.carriers:
+        cfg_carrier.enable = False
+    empty.carriers[0].bundle_first = first
+    empty.carriers[0].bundle_count = count
+    return empty
+
+
 # cases
 
 def case_smoke():
@@ -300,8 +313,85 @@
                     "correct tlast.", plans, tlast_flips=flips)
 
 
+def case_empty_qpsk():
+    cfg = slot_cfg(2, carrier(MOD_QPSK, 1, 4, 1), off(), off())
+    empty = no_carrier(cfg, 4, 3, 1)
+    wider = slot_cfg(2, carrier(MOD_QPSK, 1, 4, 2), off(), off())
+    plans = [SlotPlan(cfg.copy(), 0), SlotPlan(empty, 1), SlotPlan(cfg.copy(), 2),
+             SlotPlan(wider, 3)]
+    return CaseSpec("empty_qpsk", 112, "A slot that enables no carrier between short QPSK slots. "
+                    "Slot 1 enables no carrier and sends bundles 4 to 6 of carrier 0 on the "
+                    "channel stream and no IQ. Each slot's set is applied once the slot before "
+                    "has started, and the IQ of slot 2 follows that of slot 0 at once, so it "
+                    "arrives while slot 1's bundles are in the weight engine and must wait for "
+                    "slot 2's weights. Slot 3 takes the half of slot 1 again with bundles 4 and "
+                    "5, and its IQ comes before its weights are complete.", plans)
+
+
+def case_empty_64qam():
+    cfg = slot_cfg(2, carrier(MOD_64QAM, 3, 10, 2), carrier(MOD_64QAM, 3, 10, 2), off())
+    empty = no_carrier(cfg, 40, 3, 1)
+    plans = [SlotPlan(cfg.copy(), 0), SlotPlan(empty, 1), SlotPlan(cfg.copy(), 2),
+             SlotPlan(cfg.copy(), 3)]
+    return CaseSpec("empty_64qam", 113, "The traffic of empty_qpsk with longer slots: carriers 0 "
+                    "and 1 at 64QAM and 3 layers on bundles 10 and 11, and slot 1 without "
+                    "carrier on bundles 40 to 42 of carrier 0. The IQ of slot 2 arrives while "
+                    "the last bundle of slot 1 is still in the weight engine.", plans)
+
+
+def case_empty_iq():
+    first = slot_cfg(12, carrier(MOD_16QAM, 2, 20, 1), off(), off())
+    shorter = slot_cfg(6, carrier(MOD_16QAM, 2, 20, 1), off(), off())
+    other = slot_cfg(2, carrier(MOD_64QAM, 1, 21, 1), off(), off())
+    plans = [SlotPlan(first, 0), SlotPlan(no_carrier(first, 30, 3, 1), 1, empty_slot_iq=True),
+             SlotPlan(shorter, 2), SlotPlan(no_carrier(first, 40, 1, 2), 3, empty_slot_iq=True),
+             SlotPlan(other, 5)]
+    return CaseSpec("empty_iq", 116, "IQ sent for slots without carrier. Slot 1 enables no carrier, "
+                    "and the IQ stream carries one symbol of slot number 1 on bundles 30 to 32 of "
+                    "carrier 0 right after the 12 symbols of slot 0, which end after the last "
+                    "channel beat of slot 1. Slot 2 takes half 0 again, and its channel beats are "
+                    "held back until the IQ of slot 1 has waited, so that IQ finds no open half "
+                    "for a while. Slot 3 enables no carrier with one bundle and two symbols of IQ, "
+                    "and slot 4 (slot number 5) takes half 1 as soon as the bundle of slot 3 has "
+                    "gone to the engine, so the IQ of slot 3 comes after that half is open. The IQ "
+                    "of both slots without carrier is discarded, and slots 2 and 4 give their own "
+                    "LLRs.", plans)
+
+
+def case_reset_both():
+    cfg = slot_cfg(1, off(), off(), carrier(MOD_64QAM, 2, 50, 1, (0, 0, 8, 8)))
+    plans = [SlotPlan(cfg.copy(), number) for number in range(2)]
+    return CaseSpec("reset_both", 114, "Two one-bundle slots on carrier 2, sent from the start "
+                    "after a core reset with an APB reset inside it, as by upstream blocks "
+                    "reset with the block.", plans)
+
+
+def case_reset_reload():
+    c0 = carrier(MOD_16QAM, 2, 20, 2, (0, 0, 8, 8))
+    c1 = carrier(MOD_16QAM, 2, 20, 2, (0, 0, 8, 8))
+    cfg = slot_cfg(1, c0, c1, off())
+    plans = [SlotPlan(cfg.copy(), number % 8) for number in range(12)]
+    return CaseSpec("reset_reload", 115, "Twelve back-to-back slots of one symbol with one "
+                    "configuration, for core resets in the middle of a slot's channel beats, "
+                    "each followed by an APB reset while the core reloads its set. The expected "
+                    "beats of a slot do not depend on other slots.", plans)
+
+
+def case_reload_cancel():
+    c0 = carrier(MOD_16QAM, 2, 20, 2, (0, 0, 8, 8))
+    c1 = carrier(MOD_16QAM, 2, 20, 2, (0, 0, 8, 8))
+    cfg = slot_cfg(1, c0, c1, off())
+    plans = [SlotPlan(cfg.copy(), number % 8) for number in range(12)]
+    return CaseSpec("reload_cancel", 117, "The traffic of reset_reload with other data, for core "
+                    "resets in the middle of a slot's channel beats, each followed by an APB reset "
+                    "early enough in the reload to cancel it, so that the core waits until "
+                    "software applies the set again.", plans)
+
+
 CASES = [case_smoke, case_workload, case_mods, case_cfgchange, case_codeblocks, case_pair3,
-         case_backpressure, case_reset, case_core_reset, case_tlasterr, case_qam256]
+         case_backpressure, case_reset, case_core_reset, case_tlasterr, case_qam256,
+         case_empty_qpsk, case_empty_64qam, case_reset_both, case_reset_reload, case_empty_iq,
+         case_reload_cancel]
 
 
 # traffic
@@ -335,9 +425,12 @@
         user = model.ch_tuser(slot, c, b, index == len(order) - 1)
         ch.extend((tdata, user, int(beat == 8)) for beat, tdata in enumerate(beats))
 
+    carriers = model.enabled_carriers(cfg)
+    if not carriers and plan.empty_slot_iq:
+        carriers = [0]
     iq = []
     for symbol in range(cfg.symbols):
-        for c in model.enabled_carriers(cfg):
+        for c in carriers:
             carrier_cfg = cfg.carriers[c]
             for b in carrier_cfg.bundles():
                 prbs = model.bundle_prbs(b)
@@ -363,8 +456,14 @@
     return "%0*x" % ((bits + 3) // 4, value)
 
 
-def slot_summary(cfg):
+def slot_summary(cfg, iq=False):
     lines = ["  SYMBOLS %d" % cfg.symbols]
+    if not model.enabled_carriers(cfg):
+        first = cfg.carriers[0].bundle_first
+        lines.append("  no carrier enabled: channel bundles %d to %d of carrier 0 are dropped, "
+                     "%s and no LLR" % (first, first + cfg.carriers[0].bundle_count - 1,
+                                        "IQ sent for them" if iq else "no IQ"))
+        return lines
     for c in range(model.CARRIERS):
         cc = cfg.carriers[c]
         if not cc.enable:
@@ -395,24 +494,31 @@
                     "bits [255:220]) carry random data.")
         info.append("")
 
+    # traffic of every slot first, since IQ goes to the slots by the slot-number rules
     previous = None
     applied = None
-    totals = {"ch": 0, "iq": 0, "llr": 0, "res": 0}
-    engine_cycles = []
-    equalizer_cycles = []
-    iq_counts = []
-    for seq, plan in enumerate(spec.plans):
+    slots = []
+    for plan in spec.plans:
         writes = model.register_writes(plan.cfg, previous)
         previous = plan.cfg
-        for address, value in writes:
-            cfg_lines.append(hex_line((seq << 44) | (address << 32) | value, 52))
         refused = not model.set_in_range(plan.cfg)
         applied = model.applied_config(plan.cfg, applied)
         if applied is None:
             raise ValueError("case %s: the APPLY of slot 0 is refused" % spec.name)
-
         ch, iq = slot_traffic(rng, spec, plan, applied)
-        result = model.process_slot(applied, ch, iq)
+        slots.append((writes, refused, applied, ch, iq))
+    taken, discarded = model.match_iq([(applied, plan.slot_number) for plan, (_, _, applied, _, _)
+                                       in zip(spec.plans, slots)], [beat for slot in slots for beat in slot[4]])
+
+    totals = {"ch": 0, "iq": 0, "llr": 0, "res": 0}
+    engine_cycles = []
+    equalizer_cycles = []
+    iq_counts = []
+    for seq, plan in enumerate(spec.plans):
+        writes, refused, applied, ch, iq = slots[seq]
+        for address, value in writes:
+            cfg_lines.append(hex_line((seq << 44) | (address << 32) | value, 52))
+        result = model.process_slot(applied, ch, taken[seq])
 
         for stream, flip_seq, index in spec.tlast_flips:
             if flip_seq != seq:
@@ -444,10 +550,21 @@
         if refused:
             info.extend("  " + line for line in slot_summary(plan.cfg))
             info.append("  the slot runs on the set applied before:")
-        info.extend(slot_summary(cfg))
-        info.append("  channel beats %d-%d, IQ beats %d-%d, LLR beats %d-%d"
-                    % (totals["ch"], totals["ch"] + len(ch) - 1, totals["iq"],
-                       totals["iq"] + len(iq) - 1, totals["llr"], totals["llr"] + len(result.llr) - 1))
+        info.extend(slot_summary(cfg, bool(iq)))
+        if iq and not result.llr:
+            dropped = [index for index in discarded if totals["iq"] <= index < totals["iq"] + len(iq)]
+            info.append("  channel beats %d-%d, IQ beats %d-%d framed as carrier 0's bundles, %d of them "
+                        "discarded, no LLR beats"
+                        % (totals["ch"], totals["ch"] + len(ch) - 1, totals["iq"],
+                           totals["iq"] + len(iq) - 1, len(dropped)))
+        elif iq:
+            info.append("  channel beats %d-%d, IQ beats %d-%d, LLR beats %d-%d"
+                        % (totals["ch"], totals["ch"] + len(ch) - 1, totals["iq"],
+                           totals["iq"] + len(iq) - 1, totals["llr"],
+                           totals["llr"] + len(result.llr) - 1))
+        else:
+            info.append("  channel beats %d-%d, no IQ or LLR beats"
+                        % (totals["ch"], totals["ch"] + len(ch) - 1))
         info.append("  %d REs a symbol, %d REs in the slot, %d equalizer cycles, %d engine cycles"
                     % (res, res * cfg.symbols, cycles, engine_cycles[-1]))
         if plan.saturated_beats:
diff -ruN a/model/ulrx_model.py b/model/ulrx_model.py
--- a/model/ulrx_model.py
+++ b/model/ulrx_model.py
@@ -560,7 +560,13 @@
 
 
 def channel_order(cfg):
-    """(carrier, bundle) in channel-stream order."""
+    """(carrier, bundle) in channel-stream order.
+
+    A slot that enables no carrier still takes channel beats, framed by carrier
+    0's BUNDLE_MAP, and drops them.
+    """
+    if not enabled_carriers(cfg):
+        return [(0, b) for b in cfg.carriers[0].bundles()]
     return [(c, b) for c in enabled_carriers(cfg) for b in cfg.carriers[c].bundles()]
 
 
@@ -675,6 +681,33 @@
     return [process_slot(cfg, ch, iq) for cfg, ch, iq in slots]
 
 
+def match_iq(slots, iq_beats):
+    """IQ beats taken by each slot, and the indices of the beats discarded.
+
+    slots is (cfg, slot number) in channel-stream order and iq_beats the whole
+    IQ stream as (tdata, tuser, tlast). Halves open in slot order and a slot
+    without carrier opens none, so the older open half is always that of the
+    first slot with carriers whose IQ is not yet complete. A beat that comes
+    before that half opens is held until it does, and is then judged against it.
+    """
+    open_slots = [seq for seq, (cfg, _) in enumerate(slots) if enabled_carriers(cfg)]
+    needed = {seq: len(iq_order(slots[seq][0])) for seq in open_slots}
+    taken = [[] for _ in slots]
+    discarded = []
+    position = 0
+    for index, beat in enumerate(iq_beats):
+        while position < len(open_slots) and len(taken[open_slots[position]]) == needed[open_slots[position]]:
+            position += 1
+        if position == len(open_slots):
+            raise ValueError("IQ beat %d comes after the IQ of the last slot and is held for good" % index)
+        seq = open_slots[position]
+        if beat[1] & 7 == slots[seq][1] & 7:
+            taken[seq].append(beat)
+        else:
+            discarded.append(index)
+    return taken, discarded
+
+
 # double precision
 
 def weights_double(H, R):
@@ -779,16 +812,20 @@
 
     Returns the case and the expected output beats by sequential slot. A slot
     whose working set has SYMBOLS or a bundle map out of range runs on the set
-    applied before it, because its write of APPLY is refused.
+    applied before it, because its write of APPLY is refused. The IQ stream is
+    matched to the slots as a whole, so IQ sent for a slot without carrier is
+    discarded.
     """
     case = read_case(folder)
     registers = {}
     applied = None
-    expected = []
+    slots = []
     for seq in range(case["counts"][4]):
         registers.update(case["writes"][seq])
         applied = applied_config(config_from_registers(registers), applied)
         if applied is None:
             raise ValueError("%s: slot 0 has no applied configuration" % folder)
-        expected.append(process_slot(applied, case["ch"][seq], case["iq"][seq]).llr)
+        slots.append((applied, case["ch"][seq][0][1] & 7))
+    taken, _ = match_iq(slots, [beat for beats in case["iq"] for beat in beats])
+    expected = [process_slot(cfg, ch, iq).llr for (cfg, _), ch, iq in zip(slots, case["ch"], taken)]
     return case, expected
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -201,6 +201,53 @@
     assert sum(last_flags) == cfg.symbols * 2 and last_flags[-1] == 1
 
 
+def test_slot_without_carrier():
+    rng = np.random.default_rng(13)
+    cfg = model.SlotConfig(symbols=1)
+    cfg.carriers[0] = model.CarrierConfig(False, 2, model.MOD_16QAM, 40, 3)
+    cfg.carriers[2] = model.CarrierConfig(False, 1, model.MOD_QPSK, 5, 2)
+    order = model.channel_order(cfg)
+    assert order == [(0, 40), (0, 41), (0, 42)]
+    assert model.iq_order(cfg) == []
+    ch = []
+    for index, (c, b) in enumerate(order):
+        bundle = scenario.random_bundle(rng, 2, 0.05, 1)
+        user = model.ch_tuser(3, c, b, index == len(order) - 1)
+        beats = model.pack_channel(bundle.H, bundle.R)
+        ch.extend((tdata, user, int(beat == 8)) for beat, tdata in enumerate(beats))
+    assert model.process_slot(cfg, ch, []).llr == []
+    try:
+        model.process_slot(cfg, ch[:18], [])
+    except ValueError:
+        return
+    raise AssertionError("a slot without carrier took two bundles for three")
+
+
+def test_iq_of_slot_without_carrier():
+    full = model.SlotConfig(symbols=1)
+    full.carriers[1] = model.CarrierConfig(True, 1, model.MOD_QPSK, 68, 1)
+    empty = model.SlotConfig(symbols=1)
+    empty.carriers[0] = model.CarrierConfig(False, 1, model.MOD_QPSK, 68, 1)
+    slots = [(full, 6), (empty, 7), (full, 1), (empty, 2), (full, 4)]
+
+    def beats(number, carrier, count=8):
+        return [(k, model.iq_tuser(number, carrier, 0, 272, k), int(k == 7)) for k in range(count)]
+
+    # slot 1 without carrier between two slots with carriers, a stray beat of slot 4
+    # inside the IQ of slot 2, and the IQ of slot 3 (without carrier) sent twice
+    stream = beats(6, 1) + beats(7, 0) + beats(1, 1, 3) + beats(4, 1, 1) + beats(1, 1)[3:]
+    stream += beats(2, 0) + beats(2, 0) + beats(4, 1)
+    taken, discarded = model.match_iq(slots, stream)
+    assert [len(slot) for slot in taken] == [8, 0, 8, 0, 8]
+    assert discarded == list(range(8, 16)) + [19] + list(range(25, 41))
+    assert all(beat[1] & 7 == 1 for beat in taken[2])
+    try:
+        model.match_iq(slots, stream + beats(4, 1, 1))
+    except ValueError:
+        return
+    raise AssertionError("a beat after the last slot's IQ was not held")
+
+
 def test_bundle_map_range():
     cfg = model.SlotConfig()
     assert model.map_in_range(cfg)
