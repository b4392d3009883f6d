`timescale 1ns / 1ps

module config_tb;

  import ulrx_pkg::*;

  // clocks
  // The core clock starts off phase and its period is not a divisor of the APB period, so the
  // two clocks slide against each other. Two of the APB reset checks slow the core clock down.
  logic    apb_clk = 1'b0;
  logic    core_clk = 1'b0;
  realtime core_half = 0.357;

  always #5 apb_clk = ~apb_clk;

  initial begin
    #0.123;
    forever #(core_half) core_clk = ~core_clk;
  end

  // design
  logic        apb_presetn = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_rst;
  logic        rst;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic        pready;
  logic [31:0] prdata;
  logic        pslverr;
  slot_cfg_t   applied_cfg;
  logic        apply_start;
  logic        applied_valid;
  logic        apply_pending;
  logic        core_configured;
  slot_cfg_t   cfg;
  logic        cfg_valid;

  ulrx_reset_sync u_apb_reset (
    .clk      (apb_clk),
    .rst_n_in (apb_presetn),
    .rst      (apb_rst)
  );

  ulrx_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  ulrx_apb_regs u_regs (
    .apb_clk         (apb_clk),
    .apb_rst         (apb_rst),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .pstrb           (pstrb),
    .pprot           (3'b000),
    .pready          (pready),
    .prdata          (prdata),
    .pslverr         (pslverr),
    .applied_cfg     (applied_cfg),
    .apply_start     (apply_start),
    .applied_valid   (applied_valid),
    .apply_pending   (apply_pending),
    .core_configured (core_configured)
  );

  ulrx_config_cdc u_cdc (
    .apb_clk         (apb_clk),
    .apb_rst         (apb_rst),
    .clk             (core_clk),
    .rst             (rst),
    .applied_cfg     (applied_cfg),
    .apply_start     (apply_start),
    .applied_valid   (applied_valid),
    .apply_pending   (apply_pending),
    .core_configured (core_configured),
    .cfg             (cfg),
    .cfg_valid       (cfg_valid)
  );

  // results
  int errors = 0;
  int checks = 0;

  task automatic check(input string name, input logic [255:0] got, input logic [255:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      $display("FAIL %s: got %0h, expected %0h (at %0t)", name, got, expected, $realtime);
    end
  endtask

  // register map, from the interface document
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SLOT_CFG = 12'h00C;

  function automatic logic [11:0] carrier_address(input int c, input int offset);
    return 12'(12'h100 + 12'h20 * c + offset);
  endfunction

  function automatic logic [31:0] writable(input logic [11:0] address);
    if (address == SLOT_CFG) begin
      return 32'h0000_000F;
    end
    for (int c = 0; c < 3; c++) begin
      case (address)
        carrier_address(c, 'h00): return 32'h0000_0037;
        carrier_address(c, 'h04): return 32'h0000_7F7F;
        carrier_address(c, 'h08): return 32'h0000_FFFF;
        carrier_address(c, 'h0C): return 32'h000F_FFFF;
        carrier_address(c, 'h10): return 32'h000F_FFFF;
        default: ;
      endcase
    end
    return 32'd0;
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    if (address == ID) begin
      return 32'h554C_5258;
    end
    if (address == SLOT_CFG) begin
      return 32'd14;
    end
    for (int c = 0; c < 3; c++) begin
      if (address == carrier_address(c, 'h04)) begin
        return 32'h100;
      end
      if (address == carrier_address(c, 'h0C) || address == carrier_address(c, 'h10)) begin
        return 32'd8;
      end
    end
    return 32'd0;
  endfunction

  logic [11:0] working_set [16];

  initial begin
    working_set[0] = SLOT_CFG;
    for (int c = 0; c < 3; c++) begin
      for (int r = 0; r < 5; r++) begin
        working_set[1 + 5 * c + r] = carrier_address(c, 4 * r);
      end
    end
  end

  // model of the register words
  logic [31:0] model_working [16];
  logic [31:0] model_applied [16];
  int          applies = 0;

  task automatic model_reset();
    for (int i = 0; i < 16; i++) begin
      model_working[i] = reset_value(working_set[i]);
      model_applied[i] = reset_value(working_set[i]);
    end
  endtask

  function automatic int working_index(input logic [11:0] address);
    for (int i = 0; i < 16; i++) begin
      if (working_set[i] == address) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic slot_cfg_t cfg_of(input logic [31:0] words [16]);
    slot_cfg_t value;
    value.symbols = words[0][3:0];
    for (int c = 0; c < 3; c++) begin
      value.carrier[c].enable = words[1 + 5 * c][0];
      value.carrier[c].layers_m1 = words[1 + 5 * c][2:1];
      value.carrier[c].modulation = words[1 + 5 * c][5:4];
      value.carrier[c].bundle_first = words[2 + 5 * c][6:0];
      value.carrier[c].bundle_count = words[2 + 5 * c][14:8];
      value.carrier[c].cb_count = words[3 + 5 * c][7:0];
      value.carrier[c].cb_short = words[3 + 5 * c][15:8];
      value.carrier[c].cb_len_short = words[4 + 5 * c][19:0];
      value.carrier[c].cb_len_long = words[5 + 5 * c][19:0];
    end
    return value;
  endfunction

  // APB master
  // Inputs change 1 ns after the rising edge and outputs are sampled at the falling edge of the
  // access phase. The access phase lasts until pready is high.
  int expected_waits = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                            output int waits);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? strobe : 4'b0000;
    waits = 0;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    @(negedge apb_clk);
    while (pready !== 1'b1 && waits < 20) begin
      waits++;
      @(negedge apb_clk);
    end
    read_data = prdata;
    error = pslverr;
    @(posedge apb_clk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // A CTRL write is refused while a bundle map of the working set breaks its range.
  function automatic bit maps_in_range();
    for (int c = 0; c < 3; c++) begin
      if (model_working[2 + 5 * c][14:8] == 7'd0
          || int'(model_working[2 + 5 * c][6:0]) + int'(model_working[2 + 5 * c][14:8]) > 69) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic apb_write(input string name, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input logic refused_pending);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    int          index;
    logic        refused;
    refused = refused_pending || (address == CTRL && !maps_in_range());
    apb_access(1'b1, address, data, strobe, read_data, error, waits);
    check({name, " wait states"}, waits, expected_waits);
    check({name, " pslverr"}, error, refused);
    index = working_index(address);
    if (!refused && index >= 0) begin
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          model_working[index][8*b +: 8] = data[8*b +: 8] & writable(address)[8*b +: 8];
        end
      end
    end
    if (!refused && address == CTRL && strobe[0] && data[0]) begin
      model_applied = model_working;
      applies++;
    end
  endtask

  task automatic apb_read(input string name, input logic [11:0] address, input logic [31:0] expected,
                          input logic refused);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    apb_access(1'b0, address, 32'd0, 4'b0000, read_data, error, waits);
    check({name, " wait states"}, waits, expected_waits);
    check({name, " prdata"}, read_data, expected);
    check({name, " pslverr"}, error, refused);
  endtask

  task automatic read_working_set(input string name);
    for (int i = 0; i < 16; i++) begin
      apb_read(name, working_set[i], model_working[i], 1'b0);
    end
  endtask

  task automatic wait_idle(input string name);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    int          polls = 0;
    do begin
      apb_access(1'b0, CTRL, 32'd0, 4'b0000, read_data, error, waits);
      check({name, " poll wait states"}, waits, 0);
      polls++;
    end while (read_data[0] && polls < 200);
    check({name, " apply finished"}, read_data, 32'd0);
  endtask

  task automatic wait_pending(input string name);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    int          polls = 0;
    do begin
      apb_access(1'b0, CTRL, 32'd0, 4'b0000, read_data, error, waits);
      check({name, " poll wait states"}, waits, 0);
      polls++;
    end while (!read_data[0] && polls < 50);
    check({name, " apply pending"}, read_data, 32'd1);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
    #1;
  endtask

  // timed change of apb_presetn
  // Runs beside an access, so that the reset pin can change in the middle of it.
  int      pin_edges;
  realtime pin_delay;
  logic    pin_value;
  event    pin_change;

  always begin
    @(pin_change);
    repeat (pin_edges) @(posedge apb_clk);
    #(pin_delay);
    apb_presetn = pin_value;
    if (pin_value) begin
      model_reset();
    end
  end

  task automatic schedule_presetn(input int edges, input realtime delay, input logic value);
    pin_edges = edges;
    pin_delay = delay;
    pin_value = value;
    -> pin_change;
  endtask

  // bundle maps in range, the other fields random
  task automatic valid_maps(input string name);
    int first;
    int count;
    for (int c = 0; c < 3; c++) begin
      first = $urandom_range(68, 0);
      count = $urandom_range(69 - first, 1);
      apb_write(name, carrier_address(c, 'h04), ($urandom & 32'hFFFF_8080) | 32'(count << 8) | 32'(first),
                4'b1111, 1'b0);
    end
  endtask

  task automatic random_working_set(input string name);
    for (int i = 0; i < 16; i++) begin
      apb_write(name, working_set[i], $urandom, 4'b1111, 1'b0);
    end
    valid_maps(name);
  endtask

  // commit monitor
  // The core set may only change to a whole applied set, never to a mix of two. A commit is a
  // change of the set or a rise of cfg_valid. It is looked at just after each core edge, so that a
  // change is judged before the bench moves on. The monitors start once the resets have acted,
  // because gate simulation starts from random states.
  logic      judging = 1'b0;
  slot_cfg_t cfg_before;
  logic      valid_before = 1'b0;
  int        commits = 0;

  always @(posedge core_clk) begin
    #0.05;
    if (judging && cfg_valid === 1'b1 && (valid_before !== 1'b1 || cfg !== cfg_before)) begin
      commits++;
      check("cfg changes to the applied set", cfg, cfg_of(model_applied));
    end
    if (judging && cfg_valid !== 1'b1 && cfg !== cfg_before) begin
      check("cfg changes only at a commit", 1'b1, 1'b0);
    end
    cfg_before = cfg;
    valid_before = cfg_valid;
  end

  // pending monitor
  int   pending_rises = 0;
  logic pending_before = 1'b0;

  always @(posedge apb_clk) begin
    if (judging && apply_pending && !pending_before) begin
      pending_rises++;
    end
    pending_before <= apply_pending;
  end

  // apply_start monitor
  int apply_starts = 0;

  always @(posedge apb_clk) begin
    if (judging && apply_start === 1'b1) begin
      apply_starts++;
    end
  end

  // pready monitor
  // pready follows apb_presetn through the two synchronizer flops. Where the pin was low at the
  // edge before the last one, pready must be low. Where it has been high since, pready must be high.
  logic presetn_last = 1'b0;
  logic presetn_before = 1'b0;
  int   pready_low = 0;
  int   pready_high = 0;

  always @(posedge apb_clk) begin
    presetn_before <= presetn_last;
    presetn_last <= apb_presetn;
  end

  always @(negedge apb_clk) begin
    if (judging && !presetn_before) begin
      pready_low++;
      check("pready low in reset", pready, 1'b0);
    end
    if (judging && presetn_before && presetn_last && apb_presetn) begin
      pready_high++;
      check("pready high out of reset", pready, 1'b1);
    end
  end

  // tests
  logic [11:0] unmapped [16] = '{12'h010, 12'h0FC, 12'h002, 12'h00D, 12'h101, 12'h122, 12'h153, 12'h114,
                                 12'h118, 12'h11C, 12'h134, 12'h154, 12'h160, 12'h170, 12'h304, 12'hFFC};
  slot_cfg_t   kept;
  int          changes;
  int          rises;
  logic [31:0] saved [16];

  // reset values
  task automatic test_reset_values();
    apb_read("reset ID", ID, 32'h554C_5258, 1'b0);
    read_working_set("reset value");
    apb_cycles(20);
    apb_read("reset CTRL", CTRL, 32'd0, 1'b0);
    apb_read("reset STATUS", STATUS, 32'd0, 1'b0);
    check("reset applied_valid", applied_valid, 1'b0);
    check("reset no commit", cfg_valid, 1'b0);
    check("reset no transfer", pending_rises, 0);
  endtask

  // core reset before any APPLY
  task automatic test_core_reset_unapplied();
    rst_n = 1'b0;
    apb_cycles(4);
    rst_n = 1'b1;
    apb_cycles(40);
    apb_read("early core reset CTRL", CTRL, 32'd0, 1'b0);
    apb_read("early core reset STATUS", STATUS, 32'd0, 1'b0);
    check("early core reset no commit", cfg_valid, 1'b0);
    check("early core reset no transfer", pending_rises, 0);
  endtask

  // read and write with strobes
  task automatic test_strobes();
    random_working_set("full write");
    read_working_set("full write");
    for (int i = 0; i < 16; i++) begin
      apb_write("strobe write", working_set[i], $urandom, 4'($urandom), 1'b0);
    end
    read_working_set("strobe write");
    valid_maps("strobe write maps");
    apb_write("write ID", ID, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    apb_read("ID kept", ID, 32'h554C_5258, 1'b0);
    apb_write("write STATUS", STATUS, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    apb_read("STATUS kept", STATUS, 32'd0, 1'b0);
    apb_write("CTRL without strobe", CTRL, 32'd1, 4'b1110, 1'b0);
    apb_read("CTRL without strobe", CTRL, 32'd0, 1'b0);
    check("no apply without strobe", pending_rises, 0);
    check("no applied_valid without strobe", applied_valid, 1'b0);
  endtask

  // unmapped addresses
  task automatic test_unmapped();
    foreach (unmapped[i]) begin
      apb_write("unmapped write", unmapped[i], 32'hFFFF_FFFF, 4'b1111, 1'b1);
      apb_read("unmapped read", unmapped[i], 32'd0, 1'b1);
    end
    read_working_set("after unmapped");
  endtask

  // APPLY and commit
  task automatic test_apply();
    apb_write("apply", CTRL, 32'd1, 4'b0001, 1'b0);
    apb_read("CTRL pending", CTRL, 32'd1, 1'b0);
    apb_read("STATUS pending", STATUS, 32'd5, 1'b0);
    wait_idle("apply");
    check("apply commit", cfg, cfg_of(model_applied));
    check("apply valid", cfg_valid, 1'b1);
    check("apply changes cfg", commits, 1);
    check("apply applied_valid", applied_valid, 1'b1);
    apb_read("STATUS applied", STATUS, 32'd6, 1'b0);
  endtask

  // writes refused while pending
  task automatic test_refused();
    saved = model_working;
    apb_write("apply again", CTRL, 32'd1, 4'b0001, 1'b0);
    apb_write("refused SLOT_CFG", SLOT_CFG, 32'h5, 4'b1111, 1'b1);
    apb_write("refused CARRIER_CFG", carrier_address(2, 'h00), 32'h1, 4'b1111, 1'b1);
    apb_write("refused CB_LEN_LONG", carrier_address(1, 'h10), 32'h3, 4'b0001, 1'b1);
    apb_write("refused CTRL", CTRL, 32'd1, 4'b0001, 1'b1);
    apb_write("ID during apply", ID, 32'd0, 4'b1111, 1'b0);
    apb_read("read during apply", carrier_address(0, 'h04), model_working[2], 1'b0);
    wait_idle("refused");
    read_working_set("refused writes");
    check("refused writes kept out", cfg, cfg_of(saved));
  endtask

  // bundle maps past their range
  // COUNT 0 and FIRST + COUNT of 70 refuse the CTRL write and change nothing; 69 is applied.
  task automatic test_map_refused();
    saved = model_working;
    kept = cfg;
    apb_write("map FIRST 68 COUNT 60", carrier_address(1, 'h04), 32'h3C44, 4'b1111, 1'b0);
    apb_write("apply FIRST 68 COUNT 60", CTRL, 32'd1, 4'b0001, 1'b0);
    apb_read("CTRL after refused apply", CTRL, 32'd0, 1'b0);
    apb_read("STATUS after refused apply", STATUS, 32'd6, 1'b0);
    apb_write("map COUNT 0", carrier_address(1, 'h04), 32'h0005, 4'b1111, 1'b0);
    apb_write("apply COUNT 0", CTRL, 32'd1, 4'b0001, 1'b0);
    apb_write("map FIRST 10 COUNT 60", carrier_address(1, 'h04), 32'h3C0A, 4'b1111, 1'b0);
    apb_write("apply FIRST + COUNT 70", CTRL, 32'd1, 4'b0001, 1'b0);
    apb_cycles(8);
    check("refused maps kept out", cfg, kept);
    check("refused maps no pending", apply_pending, 1'b0);
    apb_write("map FIRST 9 COUNT 60", carrier_address(1, 'h04), 32'h3C09, 4'b1111, 1'b0);
    apb_write("apply FIRST + COUNT 69", CTRL, 32'd1, 4'b0001, 1'b0);
    wait_idle("map 69");
    check("map 69 committed", cfg, cfg_of(model_applied));
  endtask

  // APB reset in mid-transfer, before the request rises
  // apb_presetn falls in the access phase of the APPLY write. The write completes and APPLY
  // is pending for one cycle, and then the synchronized reset clears it before the request rises.
  task automatic test_apb_reset_early();
    kept = cfg;
    changes = commits;
    rises = pending_rises;
    random_working_set("reset early set");
    schedule_presetn(1, 3.0, 1'b0);
    apb_write("reset early apply", CTRL, 32'd1, 4'b0001, 1'b0);
    apb_cycles(3);
    apb_presetn = 1'b1;
    model_reset();
    apb_cycles(40);
    check("reset early pending seen", pending_rises, rises + 1);
    check("reset early keeps cfg", cfg, kept);
    check("reset early cfg changes", commits, changes);
    check("reset early valid", cfg_valid, 1'b1);
    check("reset early applied_valid", applied_valid, 1'b0);
    apb_read("reset early CTRL", CTRL, 32'd0, 1'b0);
    apb_read("reset early STATUS", STATUS, 32'd2, 1'b0);
    read_working_set("reset early registers");
  endtask

  // APB reset while the core counts
  // With the core clock slowed, the reset drops the request after the staging copy and before
  // the three-cycle check, so the copy is discarded.
  task automatic test_apb_reset_count();
    core_half = 20.0;
    apb_cycles(10);
    random_working_set("reset count set");
    rises = pending_rises;
    apb_write("reset count apply", CTRL, 32'd1, 4'b0001, 1'b0);
    wait (u_cdc.counting);
    @(posedge core_clk);
    #1;
    apb_presetn = 1'b0;
    check("reset count staging", u_cdc.staging, cfg_of(model_applied));
    apb_cycles(3);
    apb_presetn = 1'b1;
    model_reset();
    repeat (12) @(posedge core_clk);
    core_half = 0.357;
    apb_cycles(20);
    check("reset count keeps cfg", cfg, kept);
    check("reset count cfg changes", commits, changes);
    check("reset count valid", cfg_valid, 1'b1);
    check("reset count no reload", pending_rises, rises + 1);
    apb_read("reset count STATUS", STATUS, 32'd2, 1'b0);
  endtask

  // APB reset after the commit
  // Once the APPLY write has completed the core commits within two APB cycles, so a reset
  // that follows it leaves the new set in the core.
  task automatic test_apb_reset_late();
    random_working_set("reset late set");
    apb_write("reset late apply", CTRL, 32'd1, 4'b0001, 1'b0);
    kept = cfg_of(model_applied);
    apb_presetn = 1'b0;
    apb_cycles(3);
    apb_presetn = 1'b1;
    model_reset();
    apb_cycles(20);
    check("reset late commit", cfg, kept);
    check("reset late valid", cfg_valid, 1'b1);
    apb_read("reset late STATUS", STATUS, 32'd2, 1'b0);
  endtask

  // APB reset while the core acknowledges
  // With the core clock slowed, the acknowledge of the cancelled transfer is still high when the
  // next APPLY starts, so the request must wait for it to fall.
  task automatic test_apb_reset_acknowledge();
    core_half = 20.0;
    apb_cycles(10);
    random_working_set("reset acknowledge set");
    apb_write("reset acknowledge apply", CTRL, 32'd1, 4'b0001, 1'b0);
    wait (u_cdc.acknowledge);
    #1;
    apb_presetn = 1'b0;
    apb_cycles(3);
    model_reset();
    apb_presetn = 1'b1;
    expected_waits = 1;
    apb_write("reset acknowledge first write", SLOT_CFG, 32'd3, 4'b0001, 1'b0);
    expected_waits = 0;
    apb_write("reset acknowledge next apply", CTRL, 32'd1, 4'b0001, 1'b0);
    check("reset acknowledge still high", u_cdc.acknowledge_sync, 1'b1);
    wait_idle("reset acknowledge");
    check("reset acknowledge commit", cfg, cfg_of(model_applied));
    core_half = 0.357;
    apb_cycles(4);
  endtask

  // access in the first cycle after the APB reset
  // pready is low for the two synchronizer cycles, so the access waits one cycle.
  task automatic test_apb_first_cycle();
    apb_presetn = 1'b0;
    apb_cycles(3);
    model_reset();
    apb_presetn = 1'b1;
    expected_waits = 1;
    apb_write("first cycle write", carrier_address(1, 'h08), 32'h0000_0305, 4'b1111, 1'b0);
    expected_waits = 0;
    apb_read("first cycle write kept", carrier_address(1, 'h08), 32'h0000_0305, 1'b0);
    apb_write("first cycle read set", carrier_address(1, 'h04), 32'h0000_0305, 4'b1111, 1'b0);
    apb_presetn = 1'b0;
    apb_cycles(3);
    model_reset();
    apb_presetn = 1'b1;
    expected_waits = 1;
    apb_read("first cycle read", carrier_address(1, 'h04), 32'h0000_0100, 1'b0);
    expected_waits = 0;
    apb_presetn = 1'b0;
    apb_cycles(3);
    apb_presetn = 1'b1;
    expected_waits = 1;
    apb_read("first cycle unmapped", 12'h010, 32'd0, 1'b1);
    expected_waits = 0;
    apb_presetn = 1'b0;
    apb_cycles(3);
    model_reset();
    apb_presetn = 1'b1;
    rises = pending_rises;
    expected_waits = 1;
    apb_write("first cycle apply", CTRL, 32'd1, 4'b0001, 1'b0);
    expected_waits = 0;
    wait_idle("first cycle apply");
    check("first cycle apply commit", cfg, cfg_of(model_applied));
    check("first cycle apply once", pending_rises, rises + 1);
    check("first cycle apply_start once", apply_starts, applies);
    check("first cycle applied_valid", applied_valid, 1'b1);
    apb_read("first cycle STATUS", STATUS, 32'd6, 1'b0);
  endtask

  // write held through an APB reset
  // The reset reaches pready as the access phase starts, so the write waits out the reset and
  // then merges its byte into the reset value.
  task automatic test_held_write();
    random_working_set("held write set");
    apb_presetn = 1'b0;
    apb_cycles(1);
    expected_waits = 4;
    schedule_presetn(3, 1.0, 1'b1);
    apb_write("held write", carrier_address(2, 'h0C), 32'h0000_A500, 4'b0010, 1'b0);
    expected_waits = 0;
    read_working_set("held write");
    apb_read("held write STATUS", STATUS, 32'd2, 1'b0);
    check("held write applied_valid", applied_valid, 1'b0);
  endtask

  // core reset alone
  // The working set is changed without APPLY, so the reload must bring back the applied set.
  task automatic test_core_reset();
    random_working_set("core reset applied");
    apb_write("core reset apply", CTRL, 32'd1, 4'b0001, 1'b0);
    wait_idle("core reset apply");
    random_working_set("core reset working");
    rises = pending_rises;
    kept = cfg_of(model_applied);
    rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #0.1;
    check("core reset valid low", cfg_valid, 1'b0);
    apb_cycles(10);
    check("core reset valid held low", cfg_valid, 1'b0);
    apb_read("core reset STATUS", STATUS, 32'd4, 1'b0);
    apb_write("write during core reset", SLOT_CFG, 32'd9, 4'b0001, 1'b0);
    rst_n = 1'b1;
    while (!cfg_valid) begin
      @(posedge core_clk);
      #0.1;
      check("core reload no early valid", cfg_valid && cfg !== kept, 1'b0);
    end
    check("core reload cfg", cfg, kept);
    wait (!apply_pending);
    apb_cycles(4);
    check("core reload without software", pending_rises, rises + 1);
    apb_read("core reload STATUS", STATUS, 32'd6, 1'b0);
    read_working_set("core reload working");
  endtask

  // writes refused during the reload
  // The core clock is slowed so that the reload lasts long enough to meet the writes.
  task automatic test_reload_refused();
    core_half = 20.0;
    apb_cycles(10);
    rises = pending_rises;
    rst_n = 1'b0;
    apb_cycles(12);
    rst_n = 1'b1;
    wait_pending("reload");
    apb_read("reload STATUS", STATUS, 32'd5, 1'b0);
    apb_write("reload refused SLOT_CFG", SLOT_CFG, 32'h7, 4'b1111, 1'b1);
    apb_write("reload refused BUNDLE_MAP", carrier_address(0, 'h04), 32'h0203, 4'b1111, 1'b1);
    apb_write("reload refused CTRL", CTRL, 32'd1, 4'b0001, 1'b1);
    check("reload valid low", cfg_valid, 1'b0);
    wait_idle("reload");
    check("reload commit", cfg, cfg_of(model_applied));
    check("reload valid", cfg_valid, 1'b1);
    check("reload once", pending_rises, rises + 1);
    core_half = 0.357;
    apb_cycles(4);
    read_working_set("reload refused writes");
  endtask

  // core reset while APPLY is pending
  task automatic test_core_reset_pending();
    random_working_set("core reset pending set");
    rises = pending_rises;
    apb_write("core reset pending apply", CTRL, 32'd1, 4'b0001, 1'b0);
    rst_n = 1'b0;
    apb_cycles(4);
    check("core reset pending valid", cfg_valid, 1'b0);
    rst_n = 1'b1;
    wait_idle("core reset pending");
    apb_cycles(10);
    wait_idle("core reset pending reload");
    check("core reset pending commit", cfg, cfg_of(model_applied));
    check("core reset pending valid after", cfg_valid, 1'b1);
  endtask

  // access in the first cycle after the core reset
  task automatic test_core_first_cycle();
    random_working_set("core first cycle set");
    rst_n = 1'b0;
    apb_cycles(4);
    rst_n = 1'b1;
    apb_write("core first cycle apply", CTRL, 32'd1, 4'b0001, 1'b0);
    wait_idle("core first cycle");
    apb_cycles(10);
    wait_idle("core first cycle reload");
    check("core first cycle commit", cfg, cfg_of(model_applied));
    check("core first cycle valid", cfg_valid, 1'b1);
    apb_read("core first cycle STATUS", STATUS, 32'd6, 1'b0);
  endtask

  // core reset after an APB reset
  // The APB reset marks the applied set not valid, so the core waits for APPLY.
  task automatic test_core_reset_cleared();
    kept = cfg;
    apb_presetn = 1'b0;
    apb_cycles(3);
    model_reset();
    apb_presetn = 1'b1;
    apb_cycles(4);
    check("cleared applied_valid", applied_valid, 1'b0);
    check("cleared keeps cfg", cfg, kept);
    check("cleared keeps valid", cfg_valid, 1'b1);
    apb_read("cleared STATUS", STATUS, 32'd2, 1'b0);
    random_working_set("cleared working");
    rises = pending_rises;
    changes = commits;
    rst_n = 1'b0;
    apb_cycles(4);
    rst_n = 1'b1;
    for (int i = 0; i < 60; i++) begin
      apb_cycles(1);
      check("cleared waits valid", cfg_valid, 1'b0);
      check("cleared waits pending", apply_pending, 1'b0);
    end
    apb_read("cleared waits CTRL", CTRL, 32'd0, 1'b0);
    apb_read("cleared waits STATUS", STATUS, 32'd0, 1'b0);
    check("cleared waits no transfer", pending_rises, rises);
    check("cleared waits no commit", commits, changes);
    apb_write("cleared apply", CTRL, 32'd1, 4'b0001, 1'b0);
    wait_idle("cleared apply");
    check("cleared apply commit", cfg, cfg_of(model_applied));
    check("cleared apply valid", cfg_valid, 1'b1);
    check("cleared apply once", pending_rises, rises + 1);
    check("cleared apply commits", commits, changes + 1);
    apb_read("cleared apply STATUS", STATUS, 32'd6, 1'b0);
  endtask

  initial begin
    // both resets
    model_reset();
    repeat (4) @(posedge apb_clk);
    #1;
    judging = 1'b1;
    apb_presetn = 1'b1;
    rst_n = 1'b1;
    apb_cycles(2);

    test_reset_values();
    test_core_reset_unapplied();
    test_strobes();
    test_unmapped();
    test_apply();
    test_refused();
    test_map_refused();
    test_apb_reset_early();
    test_apb_reset_count();
    test_apb_reset_late();
    test_apb_reset_acknowledge();
    test_apb_first_cycle();
    test_held_write();
    test_core_reset();
    test_reload_refused();
    test_core_reset_pending();
    test_core_first_cycle();
    test_core_reset_cleared();

    // monitors
    check("one apply_start a write", apply_starts, applies);
    check("pready low seen", pready_low > 0, 1'b1);
    check("pready high seen", pready_high > 0, 1'b1);

    if (errors == 0) begin
      $display("CONFIG UNIT PASS (%0d checks)", checks);
    end else begin
      $error("CONFIG UNIT FAIL (%0d of %0d checks)", errors, checks);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $error("CONFIG UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
