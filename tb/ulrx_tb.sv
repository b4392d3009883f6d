`timescale 1ns/1ps

module ulrx_tb;

  localparam int CFG_MAX = 2048;
  localparam int CH_MAX = 8192;
  localparam int IQ_MAX = 32768;
  localparam int LLR_MAX = 65536;
  localparam int SLOT_MAX = 64;
  localparam int REGS = 16;
  localparam int IDLE_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 400;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.3;
  localparam real MIN_RE_PER_US = 275.0;
  localparam int FULL_RATE_CYCLES_PER_RE = 4;
  localparam real APB_DRIVE_NS = 1.0;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int APB_SYNC_EDGES = 2;
  localparam int RESET_LAG_EDGES = 2;
  localparam int RISE_HOLD_EDGES = 5;
  localparam int WAIT_FOR_APPLY_READS = 20;
  localparam int ENGINE_LIMIT_CYCLES = 480;
  localparam int ENGINE_BUNDLE_CYCLES = 450;
  localparam int HALF_RELEASE_CYCLES = 16;
  localparam int LONG_RESET_EDGES = 16;
  localparam int SHORT_RESET_EDGES = 3;
  localparam int SHORT_RESET_DELAY = 132;
  localparam int BUNDLES = 69;
  localparam int LATENCY_LIMIT = 15;
  localparam int RE_SPREAD_LIMIT = 4;
  localparam int RE_SPREAD_STALLS = 2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h554C5258;

  logic         clk;
  logic         rst_n;
  logic         s_iq_tvalid;
  logic         s_iq_tready;
  logic [255:0] s_iq_tdata;
  logic [20:0]  s_iq_tuser;
  logic         s_iq_tlast;
  logic         s_ch_tvalid;
  logic         s_ch_tready;
  logic [255:0] s_ch_tdata;
  logic [12:0]  s_ch_tuser;
  logic         s_ch_tlast;
  logic         m_llr_tvalid;
  logic         m_llr_tready;
  logic [63:0]  m_llr_tdata;
  logic [7:0]   m_llr_tkeep;
  logic [12:0]  m_llr_tuser;
  logic         m_llr_tlast;
  logic         apb_pclk;
  logic         apb_presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic         apb_pready;
  logic [31:0]  apb_prdata;
  logic         apb_pslverr;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ulrx dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_iq_tvalid  (s_iq_tvalid),
    .s_iq_tready  (s_iq_tready),
    .s_iq_tdata   (s_iq_tdata),
    .s_iq_tuser   (s_iq_tuser),
    .s_iq_tlast   (s_iq_tlast),
    .s_ch_tvalid  (s_ch_tvalid),
    .s_ch_tready  (s_ch_tready),
    .s_ch_tdata   (s_ch_tdata),
    .s_ch_tuser   (s_ch_tuser),
    .s_ch_tlast   (s_ch_tlast),
    .m_llr_tvalid (m_llr_tvalid),
    .m_llr_tready (m_llr_tready),
    .m_llr_tdata  (m_llr_tdata),
    .m_llr_tkeep  (m_llr_tkeep),
    .m_llr_tuser  (m_llr_tuser),
    .m_llr_tlast  (m_llr_tlast),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_pready   (apb_pready),
    .apb_prdata   (apb_prdata),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  initial begin
    real period;
    clk = 1'b0;
    period = 0.714;
    if ($value$plusargs("period_ns=%f", period)) begin
    end
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // run settings
  string test_name;
  string case_name;
  string case_dir;
  int    seed;
  real   period_ns;
  int    llr_ready_percent;
  int    llr_stall_permille;
  int    gap_percent;
  int    cycle_limit;

  // vectors
  logic [31:0]  count_mem [0:4];
  logic [51:0]  cfg_mem [0:CFG_MAX-1];
  logic [277:0] ch_mem [0:CH_MAX-1];
  logic [285:0] iq_mem [0:IQ_MAX-1];
  logic [93:0]  llr_mem [0:LLR_MAX-1];
  int cfg_count;
  int ch_count;
  int iq_count;
  int llr_count;
  int slot_count;

  // per-slot tables
  int          cfg_first [0:SLOT_MAX];
  int          slot_first_llr [0:SLOT_MAX];
  int          slot_res [0:SLOT_MAX-1];
  logic [31:0] slot_regs [0:SLOT_MAX-1][0:REGS-1];
  bit          slot_refused [0:SLOT_MAX-1];
  int          llr_position [0:LLR_MAX-1];
  real         slot_start_ns [0:SLOT_MAX];
  real         slot_end_ns [0:SLOT_MAX];

  // bench state
  logic [31:0] mirror [0:REGS-1];
  bit    working_set_lost;
  bit    applied_valid;
  bit    core_waits;
  int    core_low_edges;
  int    core_high_edges;
  int    apb_high_edges;
  int    apb_low_edges;
  int    apb_wait_states;
  bit    apb_busy;
  bit    traffic_on;
  bit    monitor_on;
  bit    reset_check_on;
  bit    llr_hold;
  bit    llr_suspended;
  bit    resync_pending;
  int    exp_index;
  int    beats_checked;
  int    early_beats;
  int    beats_since_reset;
  int    last_seq_seen;
  int    core_resets;
  int    open_resets;
  longint llr_edge;
  longint ready_low_edge;
  longint pair3_take_edge;
  longint beat_edges [0:7];
  logic [11:0] channel_last_user;
  int    spread_max [0:1][0:3][0:3];
  int    spread_count [0:1][0:3][0:3];
  real   first_take_ns;
  string first_take;
  string reset_ports;
  int    apb_resets;
  int    resync_slot;
  int    ch_index;
  int    iq_index;
  int    ch_done_slot;
  bit    channel_steady;
  longint bundle_end_cycle;
  longint first_bundle_cycle;
  longint disabled_slot_cycle;
  longint cycle;
  int    idle_cycles;
  int    stall_left;
  bit    llr_last_valid;
  bit    llr_last_ready;
  logic [85:0] llr_last_beat;
  logic [31:0] random_llr;
  logic [31:0] random_iq;
  logic [31:0] random_ch;
  logic [31:0] random_apb;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (at %.3f ns, core cycle %0d)", test_name, message, $realtime, cycle);
    $error("%s", message);
    $finish;
  endtask

  // working set index, SLOT_CFG is 0 and register k of carrier c is 1 + 5c + k
  function automatic logic [11:0] reg_address(int index);
    if (index == 0)
      return 12'h00C;
    return 12'h100 + 12'(32 * ((index - 1) / 5)) + 12'(4 * ((index - 1) % 5));
  endfunction

  function automatic int reg_index(logic [11:0] address);
    for (int k = 0; k < REGS; k++)
      if (reg_address(k) == address)
        return k;
    return -1;
  endfunction

  function automatic logic [31:0] reg_mask(int index);
    if (index == 0)
      return 32'h0000_000F;
    case ((index - 1) % 5)
      0: return 32'h0000_0037;
      1: return 32'h0000_7F7F;
      2: return 32'h0000_FFFF;
      default: return 32'h000F_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(int index);
    if (index == 0)
      return 32'd14;
    case ((index - 1) % 5)
      1: return 32'h0000_0100;
      3: return 32'd8;
      4: return 32'd8;
      default: return 32'd0;
    endcase
  endfunction

  function automatic string reg_name(int index);
    string names [5] = '{"CARRIER_CFG", "BUNDLE_MAP", "CB_MAP", "CB_LEN_SHORT", "CB_LEN_LONG"};
    if (index == 0)
      return "SLOT_CFG";
    return $sformatf("%s[%0d]", names[(index - 1) % 5], (index - 1) / 5);
  endfunction

  // slot configuration as the case leaves it
  function automatic bit carrier_on(int slot, int carrier);
    return slot_regs[slot][1 + 5 * carrier][0];
  endfunction

  function automatic int carrier_layers(int slot, int carrier);
    return int'(slot_regs[slot][1 + 5 * carrier][2:1]) + 1;
  endfunction

  function automatic int carrier_mod(int slot, int carrier);
    return int'(slot_regs[slot][1 + 5 * carrier][5:4]);
  endfunction

  function automatic int carrier_first(int slot, int carrier);
    return int'(slot_regs[slot][2 + 5 * carrier][6:0]);
  endfunction

  function automatic int carrier_count(int slot, int carrier);
    return int'(slot_regs[slot][2 + 5 * carrier][14:8]);
  endfunction

  // bundle 68 holds one PRB, 12 REs instead of 48
  function automatic int carrier_res(int slot, int carrier);
    int first;
    int count;
    if (!carrier_on(slot, carrier))
      return 0;
    first = carrier_first(slot, carrier);
    count = carrier_count(slot, carrier);
    return 48 * count - ((first + count == 69) ? 36 : 0);
  endfunction

  function automatic int slot_symbols(int slot);
    return int'(slot_regs[slot][0][3:0]);
  endfunction

  // A write to CTRL is refused while a carrier's BUNDLE_MAP, enabled or not,
  // has COUNT 0 or FIRST + COUNT above 69; "" when every map is in range.
  function automatic string map_error(logic [31:0] regs [0:REGS-1]);
    for (int c = 0; c < 3; c++) begin
      int first;
      int count;
      first = int'(regs[2 + 5 * c][6:0]);
      count = int'(regs[2 + 5 * c][14:8]);
      if (count == 0 || first + count > BUNDLES)
        return $sformatf("BUNDLE_MAP[%0d] FIRST %0d COUNT %0d", c, first, count);
    end
    return "";
  endfunction

  // apb master
  task automatic apb_lock();
    while (apb_busy)
      @(posedge apb_pclk);
    apb_busy = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_busy = 1'b0;
  endtask

  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe);
    random_apb = next_random(random_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_apb;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = random_apb[2:0];
  endtask

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Inputs change a little after the clock edge, never on it, because the
  // simulator runs a test task's non-blocking writes as blocking ones. With
  // at_edge set the setup phase starts at once, so that a transfer can follow
  // a reset release in the same cycle. Every STATUS read is checked against
  // the bench's own record of whether the applied set is valid.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output logic error, input bit at_edge);
    if (!at_edge) begin
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
    end
    apb_setup(write, address, data, strobe);
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    apb_wait_states = 0;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1) begin
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b in the access phase at address %h", apb_pready, address));
      apb_wait_states++;
      if (apb_wait_states > APB_WAIT_LIMIT)
        fail($sformatf("access at address %h still waits for apb_pready after %0d cycles", address, APB_WAIT_LIMIT));
      @(posedge apb_pclk);
    end
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
      fail($sformatf("unknown apb_pslverr or apb_prdata at address %h", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    if (write && address == ADDR_CTRL && strobe[0] && data[0] && !error) begin
      applied_valid = 1'b1;
      core_waits = 1'b0;
    end
    if (!write && address == ADDR_STATUS && !error && read_data[2] !== applied_valid)
      fail($sformatf("STATUS reads %h, its bit 2 should be %b (applied set %s)", read_data, applied_valid,
                     applied_valid ? "written by APPLY" : "not valid"));
    #(APB_DRIVE_NS);
    apb_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, 4'hF, unused, error, 1'b0);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error, 1'b0);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("write of %h to %h returned apb_pslverr", data, address));
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data);
    logic error;
    apb_write(address, data, error);
    if (!error)
      fail($sformatf("write of %h to %h while APPLY is pending was not refused", data, address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic expected_error, input string label);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (data !== expected || error !== expected_error)
      fail($sformatf("%s: read of %h gave %h pslverr %b, expected %h pslverr %b",
                     label, address, data, error, expected, expected_error));
  endtask

  task automatic require_wait_states(input string label);
    if (apb_wait_states == 0)
      fail($sformatf("%s: served without wait states", label));
    $display("%s: %0d wait states", label, apb_wait_states);
  endtask

  task automatic poll_ctrl_idle(input string label);
    logic [31:0] data;
    logic error;
    for (int k = 0; k < 2000; k++) begin
      apb_read(ADDR_CTRL, data, error);
      if (error)
        fail($sformatf("%s: CTRL read returned apb_pslverr", label));
      if (data === 32'h0)
        return;
      if (data !== 32'h1)
        fail($sformatf("%s: CTRL reads %h", label, data));
    end
    fail($sformatf("%s: CTRL.APPLY still pending after 2000 reads", label));
  endtask

  task automatic poll_status(input int bit_index, input logic value, input string label);
    logic [31:0] data;
    logic error;
    for (int k = 0; k < 200; k++) begin
      apb_read(ADDR_STATUS, data, error);
      if (error || data[31:3] !== 29'h0)
        fail($sformatf("%s: STATUS reads %h pslverr %b", label, data, error));
      if (data[bit_index] === value)
        return;
    end
    fail($sformatf("%s: STATUS[%0d] did not reach %b in 200 reads, last read %h", label, bit_index, value, data));
  endtask

  // resets
  task automatic core_reset_set(input logic level);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = level;
  endtask

  task automatic apb_reset_assert();
    @(posedge apb_pclk);
    #(APB_PERIOD_NS * 0.31);
    apb_presetn = 1'b0;
    apb_resets++;
  endtask

  // The next transfer can start its setup phase in the same cycle as the release.
  task automatic apb_reset_release();
    repeat (4)
      @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_presetn = 1'b1;
  endtask

  // vector loading
  task automatic require_file(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      fail($sformatf("vector file %s is missing (case %s has not been generated)", name, case_name));
    $fclose(fd);
  endtask

  task automatic check_order(input int seq, inout int last, input string file, input int index);
    if (seq < last || seq >= slot_count)
      fail($sformatf("%s entry %0d has slot %0d out of order or beyond %0d slots", file, index, seq, slot_count));
    last = seq;
  endtask

  task automatic load_case();
    int last;
    int beats;
    int expected_beats;
    int k;
    logic [31:0] state [0:REGS-1];

    for (int i = 0; i < 5; i++)
      count_mem[i] = 32'h0;
    require_file({case_dir, "/count.hex"});
    require_file({case_dir, "/cfg.hex"});
    require_file({case_dir, "/ch.hex"});
    require_file({case_dir, "/iq.hex"});
    require_file({case_dir, "/llr.hex"});
    $readmemh({case_dir, "/count.hex"}, count_mem);
    cfg_count = int'(count_mem[0]);
    ch_count = int'(count_mem[1]);
    iq_count = int'(count_mem[2]);
    llr_count = int'(count_mem[3]);
    slot_count = int'(count_mem[4]);
    if (cfg_count < 1 || cfg_count > CFG_MAX || ch_count < 1 || ch_count > CH_MAX ||
        iq_count < 1 || iq_count > IQ_MAX || llr_count < 1 || llr_count > LLR_MAX ||
        slot_count < 1 || slot_count > SLOT_MAX)
      fail($sformatf("case %s counts %0d cfg, %0d ch, %0d iq, %0d llr, %0d slots exceed the bench's arrays",
                     case_name, cfg_count, ch_count, iq_count, llr_count, slot_count));
    $readmemh({case_dir, "/cfg.hex"}, cfg_mem);
    $readmemh({case_dir, "/ch.hex"}, ch_mem);
    $readmemh({case_dir, "/iq.hex"}, iq_mem);
    $readmemh({case_dir, "/llr.hex"}, llr_mem);
    if ($isunknown(cfg_mem[cfg_count - 1]) || $isunknown(ch_mem[ch_count - 1]) ||
        $isunknown(iq_mem[iq_count - 1]) || $isunknown(llr_mem[llr_count - 1]))
      fail($sformatf("case %s holds fewer entries than count.hex states", case_name));

    last = 0;
    for (k = 0; k < cfg_count; k++)
      check_order(int'(cfg_mem[k][51:44]), last, "cfg.hex", k);
    last = 0;
    for (k = 0; k < ch_count; k++)
      check_order(int'(ch_mem[k][277:270]), last, "ch.hex", k);
    last = 0;
    for (k = 0; k < iq_count; k++)
      check_order(int'(iq_mem[k][285:278]), last, "iq.hex", k);
    last = 0;
    for (k = 0; k < llr_count; k++)
      check_order(int'(llr_mem[k][93:86]), last, "llr.hex", k);
    if (cfg_mem[0][51:44] != 8'd0)
      fail("cfg.hex has no writes for slot 0");

    // slot boundaries
    k = 0;
    for (int s = 0; s <= slot_count; s++) begin
      while (k < cfg_count && int'(cfg_mem[k][51:44]) < s)
        k++;
      cfg_first[s] = k;
    end
    k = 0;
    for (int s = 0; s <= slot_count; s++) begin
      while (k < llr_count && int'(llr_mem[k][93:86]) < s)
        k++;
      slot_first_llr[s] = k;
    end

    // beat of each LLR entry within its carrier's symbol
    for (k = 0; k < llr_count; k++)
      llr_position[k] = (k == 0 || llr_mem[k - 1][85] || llr_mem[k - 1][93:86] != llr_mem[k][93:86])
                        ? 0 : llr_position[k - 1] + 1;

    // configuration of each slot and the LLR beats it must give
    for (int r = 0; r < REGS; r++)
      state[r] = reg_reset(r);
    for (int s = 0; s < slot_count; s++) begin
      for (k = cfg_first[s]; k < cfg_first[s + 1]; k++) begin
        int index;
        index = reg_index(cfg_mem[k][43:32]);
        if (index < 0)
          fail($sformatf("cfg.hex entry %0d writes %h, which is not in the working set", k, cfg_mem[k][43:32]));
        state[index] = cfg_mem[k][31:0];
      end
      slot_refused[s] = map_error(state) != "";
      if (slot_refused[s] && s == 0)
        fail($sformatf("case %s refuses the APPLY of slot 0 (%s)", case_name, map_error(state)));
      for (int r = 0; r < REGS; r++)
        slot_regs[s][r] = slot_refused[s] ? slot_regs[s - 1][r] : state[r];
      slot_res[s] = 0;
      expected_beats = 0;
      for (int c = 0; c < 3; c++) begin
        int llrs;
        llrs = carrier_res(s, c) * carrier_layers(s, c) * 2 * (carrier_mod(s, c) + 1);
        slot_res[s] += slot_symbols(s) * carrier_res(s, c);
        expected_beats += slot_symbols(s) * llrs / 8;
      end
      beats = slot_first_llr[s + 1] - slot_first_llr[s];
      if (beats != expected_beats)
        fail($sformatf("case %s slot %0d has %0d LLR beats, its configuration gives %0d",
                       case_name, s, beats, expected_beats));
    end
    $display("case %s: %0d slots, %0d register writes, %0d channel, %0d IQ and %0d LLR beats",
             case_name, slot_count, cfg_count, ch_count, iq_count, llr_count);
  endtask

  // coverage the run needs from its case
  task automatic check_case_content();
    case (test_name)
      "mods": begin
        bit seen [4][4];
        foreach (seen[m, l])
          seen[m][l] = 1'b0;
        for (int s = 0; s < slot_count; s++)
          for (int c = 0; c < 3; c++)
            if (carrier_on(s, c) && slot_symbols(s) > 0)
              seen[carrier_mod(s, c)][carrier_layers(s, c) - 1] = 1'b1;
        foreach (seen[m, l])
          if (!seen[m][l])
            fail($sformatf("case %s has no carrier with MOD %0d at %0d layers", case_name, m, l + 1));
      end
      "workload": begin
        if (slot_count < 3)
          fail($sformatf("case %s needs at least 3 slots for the steady-state window", case_name));
        for (int s = 1; s <= 2; s++)
          for (int c = 0; c < 3; c++)
            if (!carrier_on(s, c) || carrier_layers(s, c) != 4)
              fail($sformatf("case %s slot %0d carrier %0d is not enabled at 4 layers", case_name, s, c));
      end
      "qam256": begin
        if (slot_count < 3)
          fail($sformatf("case %s needs at least 3 slots for the steady-state window", case_name));
        for (int s = 0; s < slot_count; s++)
          for (int c = 0; c < 3; c++)
            if (!carrier_on(s, c) || carrier_layers(s, c) != 4 || carrier_mod(s, c) != 3)
              fail($sformatf("case %s slot %0d carrier %0d is not enabled at 256QAM and 4 layers", case_name, s, c));
      end
      "cfgchange": begin
        int changes;
        changes = 0;
        for (int s = 1; s < slot_count; s++)
          for (int c = 0; c < 3; c++)
            if (carrier_on(s, c) && carrier_on(s - 1, c) &&
                slot_regs[s][1 + 5 * c][5:1] != slot_regs[s - 1][1 + 5 * c][5:1])
              changes++;
        if (changes < 2)
          fail($sformatf("case %s changes MOD or LAYERS between slots only %0d times", case_name, changes));
        changes = 0;
        for (int s = 1; s + 1 < slot_count; s++)
          if (slot_refused[s] && !slot_refused[s + 1])
            for (int c = 0; c < 3; c++)
              if (carrier_on(s + 1, c) && carrier_first(s + 1, c) + carrier_count(s + 1, c) == BUNDLES)
                changes++;
        if (changes == 0)
          fail($sformatf("case %s has no refused APPLY followed by an applied map that ends on bundle 68", case_name));
      end
      "codeblocks": begin
        int both;
        both = 0;
        for (int s = 0; s < slot_count; s++)
          for (int c = 0; c < 3; c++)
            if (carrier_on(s, c) && slot_regs[s][3 + 5 * c][15:8] >= 1 &&
                slot_regs[s][3 + 5 * c][7:0] > slot_regs[s][3 + 5 * c][15:8])
              both++;
        if (both == 0)
          fail($sformatf("case %s has no carrier with code blocks of both lengths", case_name));
      end
      // Pair 3 holds bundle indices (69 carrier + bundle) 0 to 31 of half 1 and
      // 192 to 223 of half 0, so a slot with both reaches it in either half.
      "pair3": begin
        int reaching;
        bit last_bundle;
        reaching = 0;
        last_bundle = 1'b0;
        for (int s = 0; s < slot_count; s++) begin
          bit low;
          bit high;
          low = 1'b0;
          high = 1'b0;
          for (int c = 0; c < 3; c++)
            if (carrier_on(s, c))
              for (int b = carrier_first(s, c); b < carrier_first(s, c) + carrier_count(s, c); b++) begin
                low |= 69 * c + b <= 31;
                high |= 69 * c + b >= 192 && 69 * c + b <= 223;
                last_bundle |= b == 68;
              end
          if (low && high)
            reaching++;
        end
        if (reaching < 2 || !last_bundle)
          fail($sformatf("case %s reaches pair 3 from both halves in %0d slots (needs 2) and bundle 68 %s",
                         case_name, reaching, last_bundle ? "is used" : "is not used"));

        // latency worst case: QPSK at 4 layers read from pair 3 in half 0
        // while the engine writes carrier 0's bundles 0 to 31 in half 1
        reaching = 0;
        for (int s = 0; s + 1 < slot_count; s++)
          if (carrier_on(s, 2) && carrier_mod(s, 2) == 0 && carrier_layers(s, 2) == 4 && carrier_first(s, 2) == 54
              && carrier_count(s, 2) == 15 && carrier_on(s + 1, 0) && carrier_first(s + 1, 0) == 0
              && carrier_count(s + 1, 0) == 32)
            reaching++;
        if (reaching == 0)
          fail($sformatf("case %s lacks the latency worst case on pair 3", case_name));
      end
      "core_reset": begin
        if (slot_count < 14)
          fail($sformatf("case %s needs at least 14 slots", case_name));
      end
      "apb_reset", "core_stall": begin
        if (slot_count < 4)
          fail($sformatf("case %s needs at least 4 slots", case_name));
      end
      default: begin
      end
    endcase
  endtask

  // A reload after a core reset refuses writes while APPLY reads 1, and
  // software repeats a refused write once APPLY reads 0. Without a core reset
  // in the run a refusal fails.
  task automatic write_config(input logic [11:0] address, input logic [31:0] data);
    logic error;
    for (int attempt = 0; attempt < 4; attempt++) begin
      apb_write(address, data, error);
      if (!error)
        return;
      if (core_resets == 0)
        fail($sformatf("write of %h to %h returned apb_pslverr", data, address));
      $display("write of %h to %h refused after core reset %0d, repeated once APPLY reads 0",
               data, address, core_resets);
      poll_ctrl_idle("reload before a repeated write");
    end
    fail($sformatf("write of %h to %h refused 4 times", data, address));
  endtask

  // A working set with a bundle map out of range is never applied, so the
  // slot runs on the set committed before. The refusal is checked while
  // earlier slots are still in flight.
  task automatic apply_refused(input int slot);
    logic [31:0] status;
    logic error;
    int in_flight;
    read_expect(ADDR_STATUS, 32'h6, 1'b0, $sformatf("STATUS before the APPLY of slot %0d", slot));
    apb_write(ADDR_CTRL, 32'h1, error);
    if (!error)
      fail($sformatf("APPLY of slot %0d with %s was not refused", slot, map_error(mirror)));
    read_expect(ADDR_CTRL, 32'h0, 1'b0, $sformatf("CTRL after the refused APPLY of slot %0d", slot));
    read_expect(ADDR_STATUS, 32'h6, 1'b0, $sformatf("STATUS after the refused APPLY of slot %0d", slot));
    for (int r = 0; r < REGS; r++)
      read_expect(reg_address(r), mirror[r] & reg_mask(r), 1'b0,
                  $sformatf("%s after the refused APPLY of slot %0d", reg_name(r), slot));
    in_flight = int'(llr_mem[exp_index][93:86]);
    if (exp_index >= slot_first_llr[slot])
      fail($sformatf("APPLY of slot %0d refused with no earlier slot in flight", slot));
    $display("slot %0d: APPLY with %s refused while LLR beat %0d of case slot %0d is due",
             slot, map_error(mirror), exp_index, in_flight);
  endtask

  // configuration transfer before a slot's first channel beat
  task automatic restore_working_set();
    for (int r = 0; r < REGS; r++)
      write_config(reg_address(r), mirror[r]);
    working_set_lost = 1'b0;
  endtask

  // A core reset starts a transfer of its own when the applied set is valid,
  // which refuses writes until it is done, so software waits for the core's
  // configured flag and then for APPLY to read 0.
  task automatic wait_transfer_done(input string label);
    if (applied_valid)
      poll_status(1, 1'b1, label);
    poll_ctrl_idle(label);
  endtask

  task automatic apply_config(input int slot);
    apb_lock();
    wait_transfer_done("transfer before a configuration");
    if (working_set_lost)
      restore_working_set();
    for (int k = cfg_first[slot]; k < cfg_first[slot + 1]; k++) begin
      write_config(cfg_mem[k][43:32], cfg_mem[k][31:0]);
      mirror[reg_index(cfg_mem[k][43:32])] = cfg_mem[k][31:0];
    end
    if (slot_refused[slot])
      apply_refused(slot);
    else begin
      write_config(ADDR_CTRL, 32'h1);
      poll_ctrl_idle($sformatf("configuration of slot %0d", slot));
    end
    apb_unlock();
  endtask

  // The set written is the one the core already runs on, so whether the APB
  // reset cancels the transfer or the core commits it, the next slot must use
  // that same set. A commit of reset values or of a mix shows as wrong LLRs.
  // With a negative offset the reset comes in the setup phase of the APPLY,
  // which the master then abandons.
  task automatic apply_with_apb_reset(input int slot, input int offset);
    apb_lock();
    wait_transfer_done("transfer before an APPLY");
    for (int r = 0; r < REGS; r++)
      write_config(reg_address(r), mirror[r]);
    if (offset < 0) begin
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
      apb_setup(1'b1, ADDR_CTRL, 32'h1, 4'hF);
      #(APB_PERIOD_NS * 0.31 - APB_DRIVE_NS);
      apb_presetn = 1'b0;
      apb_resets++;
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
      apb_idle();
    end else begin
      write_ok(ADDR_CTRL, 32'h1);
      repeat (offset)
        @(posedge apb_pclk);
      #(APB_PERIOD_NS * 0.31);
      apb_presetn = 1'b0;
      apb_resets++;
    end
    apb_reset_release();
    working_set_lost = 1'b1;
    read_expect(ADDR_CTRL, 32'h0, 1'b0, $sformatf("CTRL after the APB reset before slot %0d", slot));
    poll_status(0, 1'b0, "pending flag after the APB reset");
    poll_status(1, 1'b1, "core keeps its configuration over the APB reset");
    if (offset < 0)
      $display("slot %0d: APB reset asserted in the setup phase of an APPLY of the running set", slot);
    else
      $display("slot %0d: APB reset asserted %0d APB cycles after an APPLY of the running set", slot, offset);
    apb_unlock();
  endtask

  // stream drivers, changing their inputs a fifth of a cycle after the edge
  task automatic core_step(input int cycles);
    repeat (cycles)
      @(posedge clk);
    #(period_ns * 0.2);
  endtask

  task automatic offer_channel(input int index);
    ch_index = index;
    s_ch_tvalid = 1'b1;
    s_ch_tdata = ch_mem[index][255:0];
    s_ch_tuser = ch_mem[index][268:256];
    s_ch_tlast = ch_mem[index][269];
  endtask

  // engine rate
  // The bound is the engine's own schedule, 441 cycles from the ninth beat to
  // the last weight row, tighter than the 480 of the interface. It holds for
  // bundles of one slot offered back to back.
  always @(posedge clk)
    if (!s_ch_tvalid || !rst_n || resync_pending)
      channel_steady = 1'b0;

  task automatic check_engine_rate(input int index);
    longint taken;
    taken = cycle - bundle_end_cycle;
    if (channel_steady && taken > longint'(ENGINE_BUNDLE_CYCLES))
      fail($sformatf("channel bundle ending at beat %0d took %0d cycles after the one before, the engine takes %0d",
                     index, taken, ENGINE_BUNDLE_CYCLES));
    if (first_bundle_cycle < 0)
      first_bundle_cycle = cycle;
    bundle_end_cycle = cycle;
    channel_steady = 1'b1;
  endtask

  // slot with every carrier disabled
  // Software has applied a set with no carrier enabled, and the channel stream
  // still sends one bundle. The block frames it by BUNDLE_MAP[0], sends no LLR
  // for it and must not hold later slots. IQ waits until the bundle's weights
  // are due, because until then its half may still be open.
  task automatic send_disabled_slot();
    int number;
    number = (int'(ch_mem[0][258:256]) + 7) % 8;
    apb_lock();
    for (int c = 0; c < 3; c++) begin
      write_config(reg_address(1 + 5 * c), 32'h0);
      mirror[1 + 5 * c] = 32'h0;
    end
    write_config(reg_address(2), 32'h0000_0100);
    mirror[2] = 32'h0000_0100;
    write_config(ADDR_CTRL, 32'h1);
    poll_ctrl_idle("set with every carrier disabled");
    apb_unlock();
    for (int beat = 0; beat < 9; beat++) begin
      s_ch_tvalid = 1'b1;
      s_ch_tdata = ch_mem[beat][255:0];
      s_ch_tuser = {1'b1, 7'd0, 2'd0, 3'(number)};
      s_ch_tlast = beat == 8;
      @(posedge clk);
      while (s_ch_tready !== 1'b1)
        @(posedge clk);
      if (beat == 0)
        disabled_slot_cycle = cycle;
      #(period_ns * 0.2);
    end
    s_ch_tvalid = 1'b0;
    $display("slot number %0d sent with every carrier disabled: one bundle of channel beats, no IQ", number);
  endtask

  // Nothing is committed before the first APPLY, so the first channel beat is
  // offered while slot 0 is configured and must wait for the commit.
  task automatic channel_driver();
    int applied;
    int seq;
    int slot_first;
    bit lost;
    applied = 0;
    slot_first = 0;
    if (test_name == "cfgchange") begin
      send_disabled_slot();
      apply_config(0);
    end else begin
      fork
        apply_config(0);
      join_none
    end
    for (int i = 0; i < ch_count; i++) begin
      seq = int'(ch_mem[i][277:270]);
      if (i > 0 && seq != int'(ch_mem[i - 1][277:270]))
        slot_first = i;
      if (seq > applied) begin
        s_ch_tvalid = 1'b0;
        for (int s = applied + 1; s <= seq; s++) begin
          if (cfg_first[s + 1] > cfg_first[s])
            apply_config(s);
          if (test_name == "apb_reset" && s >= 1 && s <= 3)
            apply_with_apb_reset(s, s - 2);
        end
        applied = seq;
        core_step(1);
      end
      if (gap_percent > 0) begin
        random_ch = next_random(random_ch);
        if ((random_ch % 100) < gap_percent) begin
          s_ch_tvalid = 1'b0;
          core_step(1 + int'(random_ch[15:8]) % 12);
        end
      end
      offer_channel(i);
      @(posedge clk);
      while (s_ch_tready !== 1'b1)
        @(posedge clk);
      if (i == ch_count - 1 || int'(ch_mem[i + 1][277:270]) != seq)
        ch_done_slot = seq;
      if ((i - slot_first) % 9 == 8)
        check_engine_rate(i);

      // A beat that moves while rst_n is low is lost with the traffic state
      // and does not count as the end of a slot.
      lost = !rst_n;
      if (lost && resync_pending)
        $display("core reset %0d: channel beat %0d lost in the reset", core_resets, i);

      // first end of slot after a core reset
      if (resync_pending && !lost && ch_mem[i][269] && ch_mem[i][268]) begin
        resync_pending = 1'b0;
        resync_slot = seq;
        exp_index = slot_first_llr[seq + 1];
        beats_since_reset = 0;
        llr_suspended = 1'b0;
        $display("core reset %0d: channel resumes after slot %0d, LLRs expected from slot %0d",
                 core_resets, seq, seq + 1);
      end
      #(period_ns * 0.2);
    end
    s_ch_tvalid = 1'b0;
  endtask

  task automatic iq_driver();
    int seq;
    if (test_name == "cfgchange")
      while (disabled_slot_cycle < 0
             || cycle < disabled_slot_cycle + longint'(ENGINE_LIMIT_CYCLES + HALF_RELEASE_CYCLES))
        @(posedge clk);
    for (int i = 0; i < iq_count; i++) begin
      if (gap_percent > 0) begin
        random_iq = next_random(random_iq);
        if ((random_iq % 100) < gap_percent) begin
          s_iq_tvalid = 1'b0;
          core_step(1 + int'(random_iq[15:8]) % 12);
        end
      end
      iq_index = i;
      s_iq_tvalid = 1'b1;
      s_iq_tdata = iq_mem[i][255:0];
      s_iq_tuser = iq_mem[i][276:256];
      s_iq_tlast = iq_mem[i][277];
      @(posedge clk);
      while (s_iq_tready !== 1'b1)
        @(posedge clk);

      // weights of a slot cannot be complete before its last channel beat,
      // except for the slots that a core reset has the block discard
      seq = int'(iq_mem[i][285:278]);
      if (!rst_n) begin
        if (resync_pending)
          $display("core reset %0d: IQ beat %0d lost in the reset", core_resets, i);
      end else begin
        // no half open before the slot end; the input buffer takes two beats
        if (resync_pending || seq > ch_done_slot && !(core_resets > 0 && seq <= resync_slot))
          early_beats++;
        else
          early_beats = 0;
        if (early_beats > 2 && resync_pending)
          fail($sformatf("IQ beat %0d of case slot %0d accepted after core reset %0d while no half is open",
                         i, seq, core_resets));
        else if (early_beats > 2)
          fail($sformatf("IQ beat %0d of case slot %0d accepted before the last channel beat of its slot", i, seq));
      end
      #(period_ns * 0.2);
    end
    s_iq_tvalid = 1'b0;
  endtask

  // llr sink
  always @(posedge clk) begin
    if (llr_hold) begin
      m_llr_tready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      m_llr_tready <= 1'b0;
    end else begin
      random_llr = next_random(random_llr);
      if (llr_stall_permille > 0 && int'(random_llr[15:0]) % 1000 < llr_stall_permille)
        stall_left = 8 + int'(random_llr[23:16]) % 64;
      m_llr_tready <= int'(random_llr[31:24]) % 100 < llr_ready_percent;
    end
  end

  function automatic string describe_beat(logic [85:0] beat);
    return $sformatf("tdata %h tkeep %h tuser %h (carrier %0d symbol %0d slot %0d cb %b at %0d) tlast %b",
                     beat[63:0], beat[71:64], beat[84:72], beat[73:72], beat[77:74], beat[80:78],
                     beat[81], beat[84:82], beat[85]);
  endfunction

  // RE spread, measured in every run and checked in mods
  // The last LLR of an RE leaves at most RE_SPREAD_LIMIT cycles after its
  // first, with m_llr_tready high over the RE's flight, and up to
  // RE_SPREAD_STALLS cycles later where weight writes on store pair 3 may have
  // stalled the read issue. The
  // ports do not show the half, so every bundle that has pair-3 rows in either
  // half opens a window of ENGINE_LIMIT_CYCLES from its first channel beat.
  function automatic bit may_write_pair3(logic [11:0] user);
    return (user[4:3] == 2'd0 && user[11:5] <= 7'd31) || (user[4:3] == 2'd2 && user[11:5] >= 7'd54);
  endfunction

  task automatic check_re_spread(input int seq, input logic [93:0] expected);
    int carrier;
    int modulation;
    int per_re;
    int position;
    carrier = int'(expected[73:72]);
    modulation = carrier_mod(seq, carrier);
    per_re = 2 * (modulation + 1) * carrier_layers(seq, carrier);
    position = llr_position[exp_index];
    beat_edges[position % 8] = llr_edge;
    for (int re = (8 * position + 8) / per_re - 1; re >= 0 && (re + 1) * per_re - 1 >= 8 * position; re--) begin
      int first_beat;
      int spread;
      int limit;
      bit window;
      first_beat = re * per_re / 8;
      if (ready_low_edge >= beat_edges[first_beat % 8] - LATENCY_LIMIT)
        continue;
      spread = int'(llr_edge - beat_edges[first_beat % 8]);
      window = pair3_take_edge + longint'(ENGINE_LIMIT_CYCLES + LATENCY_LIMIT) >= beat_edges[first_beat % 8];
      limit = RE_SPREAD_LIMIT + (window ? RE_SPREAD_STALLS : 0);
      if (spread > spread_max[window][modulation][carrier_layers(seq, carrier) - 1])
        spread_max[window][modulation][carrier_layers(seq, carrier) - 1] = spread;
      spread_count[window][modulation][carrier_layers(seq, carrier) - 1]++;
      if (spread > limit && test_name == "mods")
        fail($sformatf("RE %0d of carrier %0d symbol %0d (case slot %0d, MOD %0d, %0d layers): last LLR %0d cycles after the first, limit %0d %s",
                       re, carrier, int'(expected[77:74]), seq, modulation, carrier_layers(seq, carrier), spread, limit,
                       window ? "in a pair-3 write window" : "outside pair-3 write windows"));
    end
  endtask

  task automatic report_re_spread();
    string names [4] = '{"QPSK", "16QAM", "64QAM", "256QAM"};
    for (int m = 0; m < 4; m++)
      for (int l = 0; l < 4; l++)
        if (spread_count[0][m][l] + spread_count[1][m][l] > 0)
          $display("RE spread %-6s %0d layers: max %0d cycles over %0d REs outside pair-3 write windows, max %0d over %0d REs inside",
                   names[m], l + 1, spread_max[0][m][l], spread_count[0][m][l], spread_max[1][m][l], spread_count[1][m][l]);
  endtask

  task automatic check_llr_beat();
    logic [93:0] expected;
    logic [85:0] got;
    int seq;
    int first;
    got = {m_llr_tlast, m_llr_tuser, m_llr_tkeep, m_llr_tdata};
    if (llr_suspended)
      fail($sformatf("LLR beat before the first whole slot after core reset %0d: %s", core_resets, describe_beat(got)));
    if (exp_index >= llr_count)
      fail($sformatf("LLR beat after the last expected one (%0d): %s", llr_count, describe_beat(got)));
    expected = llr_mem[exp_index];
    seq = int'(expected[93:86]);
    if (m_llr_tkeep !== 8'hFF || got !== expected[85:0]) begin
      first = exp_index;
      while (first > slot_first_llr[seq] && !llr_mem[first - 1][85])
        first--;
      fail($sformatf("LLR beat %0d (case slot %0d, beat %0d of its symbol) mismatch\n  expected %s\n  got      %s",
                     exp_index, seq, exp_index - first, describe_beat(expected[85:0]), describe_beat(got)));
    end
    check_re_spread(seq, expected);
    if (seq != last_seq_seen) begin
      slot_start_ns[seq] = $realtime;
      last_seq_seen = seq;
    end
    slot_end_ns[seq] = $realtime;
    exp_index++;
    beats_checked++;
    beats_since_reset++;
  endtask

  // The ports follow rst_n two edges late, so an LLR beat that moves in
  // those edges is checked as part of the traffic before the reset. From then
  // on the streams are held until a commit is possible: a few edges after
  // rst_n rises, or the next APPLY when the applied set was not valid.
  function automatic bit core_ports_follow();
    return rst_n || core_low_edges <= RESET_LAG_EDGES;
  endfunction

  always @(posedge clk) begin
    logic [85:0] beat;
    string held;
    beat = {m_llr_tlast, m_llr_tuser, m_llr_tkeep, m_llr_tdata};
    llr_edge++;
    if (m_llr_tready !== 1'b1)
      ready_low_edge = llr_edge;
    if (s_ch_tvalid && s_ch_tready) begin
      if (s_ch_tuser[11:0] != channel_last_user && may_write_pair3(s_ch_tuser[11:0]))
        pair3_take_edge = llr_edge;
      channel_last_user = s_ch_tuser[11:0];
    end

    // reset ages
    if (rst_n) begin
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end else begin
      core_high_edges = 0;
      if (core_low_edges < 1000000)
        core_low_edges++;
      if (!applied_valid)
        core_waits = 1'b1;
    end

    // Edges up to e2 of a core reset may still move beats, e3 and later must not.
    if (reset_check_on && !rst_n && core_low_edges <= RESET_LAG_EDGES + 1) begin
      reset_ports = {reset_ports, $sformatf(" e%0d iq %b%b ch %b%b llr %b%b;", core_low_edges, s_iq_tvalid, s_iq_tready,
                                            s_ch_tvalid, s_ch_tready, m_llr_tvalid, m_llr_tready)};
      if (core_low_edges == RESET_LAG_EDGES && (s_iq_tready === 1'b1 || s_ch_tready === 1'b1 || m_llr_tvalid === 1'b1))
        open_resets++;
    end
    if (rst_n && first_take_ns < 0.0 && ((s_iq_tvalid && s_iq_tready) || (s_ch_tvalid && s_ch_tready))) begin
      first_take_ns = $realtime;
      first_take = (s_ch_tvalid && s_ch_tready) ? "channel" : "IQ";
    end

    // ports held
    held = "";
    if (!core_ports_follow())
      held = $sformatf("edge e%0d of core reset %0d (rst_n sampled low %0d times)", core_low_edges, core_resets,
                       core_low_edges);
    else if (rst_n && core_high_edges <= RISE_HOLD_EDGES)
      held = $sformatf("edge %0d after rst_n rose", core_high_edges);
    else if (rst_n && core_waits)
      held = "no APPLY since a core reset without a valid applied set";
    if (reset_check_on) begin
      if (held != "" && (s_iq_tready !== 1'b0 || s_ch_tready !== 1'b0 || m_llr_tvalid !== 1'b0))
        fail($sformatf("%s, but s_iq_tready %b s_ch_tready %b m_llr_tvalid %b, handshakes iq %b ch %b llr %b",
                       held, s_iq_tready, s_ch_tready, m_llr_tvalid, s_iq_tvalid && s_iq_tready,
                       s_ch_tvalid && s_ch_tready, m_llr_tvalid && m_llr_tready));
      if (rst_n && $isunknown({s_iq_tready, s_ch_tready, m_llr_tvalid}))
        fail("unknown s_iq_tready, s_ch_tready or m_llr_tvalid after reset");
      if (rst_n && m_llr_tvalid === 1'b1 && $isunknown(beat))
        fail("unknown LLR beat contents while m_llr_tvalid is high");
    end

    // llr stream
    if (monitor_on && core_ports_follow()) begin
      if (llr_last_valid && !llr_last_ready) begin
        if (m_llr_tvalid !== 1'b1)
          fail("m_llr_tvalid fell before its beat moved");
        if (beat !== llr_last_beat)
          fail($sformatf("waiting LLR beat changed from %s to %s", describe_beat(llr_last_beat), describe_beat(beat)));
      end
      if (m_llr_tvalid === 1'b1 && m_llr_tready === 1'b1)
        check_llr_beat();
    end
    if (resync_pending && !rst_n && core_low_edges == RESET_LAG_EDGES)
      llr_suspended = 1'b1;
    llr_last_valid = core_ports_follow() && m_llr_tvalid === 1'b1;
    llr_last_ready = m_llr_tready;
    llr_last_beat = beat;
  end

  // The APB domain's reset acts through its two-flop synchronizer, like the
  // core's, so apb_pready is judged low from the third edge after apb_presetn
  // falls up to the second edge after it rises, and high at every other edge.
  always @(negedge apb_presetn)
    applied_valid = 1'b0;

  always @(posedge apb_pclk) begin
    bit in_reset;
    if (apb_presetn) begin
      apb_low_edges = 0;
      if (apb_high_edges < 1000000)
        apb_high_edges++;
    end else begin
      apb_high_edges = 0;
      if (apb_low_edges < 1000000)
        apb_low_edges++;
    end
    in_reset = !apb_presetn || apb_high_edges <= APB_SYNC_EDGES;
    if (reset_check_on && (apb_presetn || apb_low_edges > APB_SYNC_EDGES)) begin
      if (in_reset && apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b %s", apb_pready,
                       apb_presetn ? $sformatf("at edge %0d after apb_presetn rose", apb_high_edges)
                                   : $sformatf("at edge %0d after apb_presetn fell", apb_low_edges)));
      if (!in_reset && apb_pready !== 1'b1)
        fail($sformatf("apb_pready is %b out of reset", apb_pready));
    end
  end

  // watchdogs
  always @(posedge clk) begin
    cycle++;
    if (cycle > longint'(cycle_limit))
      fail($sformatf("watchdog: %0d core cycles passed", cycle_limit));
    if (traffic_on) begin
      if ((s_iq_tvalid && s_iq_tready) || (s_ch_tvalid && s_ch_tready) || (m_llr_tvalid && m_llr_tready) || llr_hold)
        idle_cycles = 0;
      else
        idle_cycles++;
      if (idle_cycles > IDLE_LIMIT)
        fail($sformatf("no beat moved for %0d cycles: channel beat %0d of %0d, IQ beat %0d of %0d, LLR beat %0d of %0d",
                       IDLE_LIMIT, ch_index, ch_count, iq_index, iq_count, exp_index, llr_count));
    end
  end

  task automatic wait_llr_index(input int target);
    while (exp_index < target || llr_suspended)
      @(posedge clk);
  endtask

  // Asserts rst_n at a fraction of the period after an edge, while both input
  // streams offer a beat, m_llr_tready is high and the port that open names
  // ("channel", "IQ" or "LLR") is ready or valid, and checks that both streams
  // still offer a beat in the first cycle after it rises. The LLR check stops
  // when the reset acts and starts again at the first whole slot.
  function automatic bit port_open(input string open);
    case (open)
      "channel": return s_ch_tready === 1'b1;
      "IQ": return s_iq_tready === 1'b1;
      "LLR": return m_llr_tvalid === 1'b1;
      default: return 1'b1;
    endcase
  endfunction

  task automatic core_reset_pulse(input string label, input int edges, input real offset, input string open);
    int waited;
    waited = 0;
    @(posedge clk);
    #(period_ns * offset);
    while (!(s_iq_tvalid && s_ch_tvalid && (m_llr_tready || llr_hold) && port_open(open))) begin
      @(posedge clk);
      #(period_ns * offset);
      waited++;
      if (waited > IDLE_LIMIT)
        fail($sformatf("%s: both input streams never offered a beat at once", label));
    end
    resync_pending = 1'b1;
    core_resets++;
    early_beats = 0;
    reset_ports = "";
    $display("core reset %0d (%s) at %0.0f%% of the period%s, LLR beat %0d, channel beat %0d, IQ beat %0d",
             core_resets, label, 100.0 * offset, (open == "") ? "" : {" with the ", open, " port open"},
             exp_index, ch_index, iq_index);
    rst_n = 1'b0;
    repeat (edges)
      @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    first_take_ns = -1.0;
    $display("core reset %0d ports (valid, ready):%s", core_resets, reset_ports);
    @(posedge clk);
    if (s_iq_tvalid !== 1'b1 || s_ch_tvalid !== 1'b1)
      fail($sformatf("%s: no transfer offered in the first cycle after rst_n rose", label));
    check_reload_first(label);
  endtask

  // The reload is requested when APPLY turns pending, so a STATUS read with
  // neither the pending nor the configured bit set dates the request after its
  // sampling edge. A beat taken at or before that edge was not held.
  task automatic check_reload_first(input string label);
    logic [31:0] data;
    logic error;
    real rise_ns;
    real idle_ns;
    rise_ns = $realtime;
    idle_ns = -1.0;
    apb_lock();
    for (int k = 0; k < 200 && data[1] !== 1'b1; k++) begin
      apb_read(ADDR_STATUS, data, error);
      if (error)
        fail($sformatf("%s: STATUS read returned apb_pslverr", label));
      if (data[1:0] === 2'b00)
        idle_ns = $realtime - APB_DRIVE_NS;
    end
    apb_unlock();
    if (data[1] !== 1'b1)
      fail($sformatf("%s: no configuration committed 200 STATUS reads after rst_n rose", label));
    if (idle_ns < 0.0)
      fail($sformatf("%s: STATUS never read the core unconfigured with no reload pending after rst_n rose", label));
    if (first_take_ns >= 0.0 && first_take_ns <= idle_ns)
      fail($sformatf("%s: %s beat taken at %.3f ns, before the reload was requested (STATUS 0 at %.3f ns)",
                     label, first_take, first_take_ns, idle_ns));
    $display("%s: no reload requested %.1f ns after rst_n rose, first beat taken %s", label, idle_ns - rise_ns,
             first_take_ns < 0.0 ? "after the commit" : $sformatf("%.1f ns after it", first_take_ns - rise_ns));
  endtask

  task automatic check_resumed(input string label);
    int beats;
    while (llr_suspended)
      @(posedge clk);
    if (resync_slot + 1 >= slot_count)
      fail($sformatf("%s: no whole slot follows the reset in case %s", label, case_name));
    beats = slot_first_llr[resync_slot + 2] - slot_first_llr[resync_slot + 1];
    while (beats_since_reset < beats)
      @(posedge clk);
    $display("%s: slot %0d checked whole after the reset (%0d beats)", label, resync_slot + 1, beats);
  endtask

  // scenarios
  // The first reset lasts three edges, too few to flush the engine's
  // pipelines, and comes while the LDL of the first bundle's R is computed;
  // the bundle after it must take none of the words left behind. The others
  // come early in a slot's LLRs, each at its own point of the clock period.
  // Before the third the working set is changed and not applied, so the slots
  // after it match the model only if the core reloads the applied set.
  task automatic scenario_core_reset();
    logic [31:0] data;
    logic error;
    real offsets [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
    string ports [5] = '{"", "channel", "IQ", "LLR", "channel"};
    while (first_bundle_cycle < 0 || cycle < first_bundle_cycle + longint'(SHORT_RESET_DELAY))
      @(posedge clk);
    core_reset_pulse("short, in the weights of the first bundle", SHORT_RESET_EDGES, offsets[0], "");
    check_resumed("short core reset");
    for (int k = 1; k < 5; k++) begin
      if (resync_slot + 3 >= slot_count)
        fail($sformatf("case %s has too few slots for core reset %0d", case_name, k + 1));
      wait_llr_index(slot_first_llr[resync_slot + 2] + 16);
      if (k == 2) begin
        apb_lock();
        apb_transfer(1'b0, reg_address(1), 32'h0, 4'hF, data, error, 1'b0);
        apb_transfer(1'b1, reg_address(1), data ^ 32'h6, 4'hF, data, error, 1'b0);
        if (error)
          fail("working-set write before the core reset returned apb_pslverr");
        apb_unlock();
      end
      core_reset_pulse("mid-traffic", (k == 3) ? SHORT_RESET_EDGES : LONG_RESET_EDGES, offsets[k], ports[k]);
      check_resumed($sformatf("core reset %0d", k + 1));
    end
    if (open_resets == 0)
      fail($sformatf("no core reset found a port open at its edge e%0d, so the hold from e%0d was never tested",
                     RESET_LAG_EDGES, RESET_LAG_EDGES + 1));
    $display("%0d of %0d core resets found a port open at their edge e%0d", open_resets, core_resets, RESET_LAG_EDGES);
  endtask

  // Hold the LLR stream until the IQ stream backs up, so that every unit
  // holds beats behind a closed clock gate when the reset comes.
  task automatic scenario_core_stall();
    int stalled;
    int waited;
    wait_llr_index((slot_first_llr[1] + slot_first_llr[2]) / 2);
    llr_hold = 1'b1;
    stalled = 0;
    waited = 0;
    while (stalled < 200) begin
      @(posedge clk);
      stalled = (s_iq_tvalid && !s_iq_tready) ? stalled + 1 : 0;
      waited++;
      if (waited > IDLE_LIMIT)
        fail("the IQ stream did not stall behind the held LLR stream");
    end
    if (m_llr_tvalid !== 1'b1)
      fail("no LLR beat waiting while the LLR stream is held");
    core_reset_pulse("stalled", LONG_RESET_EDGES, 0.3, "");
    repeat (40)
      @(posedge clk);
    llr_hold = 1'b0;
    check_resumed("stalled core reset");
  endtask

  task automatic scenario_apb_reset();
    logic [31:0] data;
    logic error;
    logic [31:0] value;

    wait_llr_index(slot_first_llr[1] / 2);
    apb_lock();
    apb_reset_assert();
    apb_reset_release();

    // scratch value, the working set is written again before the next APPLY
    value = 32'h5A5A5;
    apb_transfer(1'b1, reg_address(4), value, 4'hF, data, error, 1'b1);
    if (error)
      fail("write in the first cycle after apb_presetn rose returned apb_pslverr");
    require_wait_states("write in the first cycle after apb_presetn rose");
    read_expect(reg_address(4), value, 1'b0, "write in the first cycle after apb_presetn rose");
    read_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL after the APB reset");
    read_expect(reg_address(0), reg_reset(0), 1'b0, "SLOT_CFG after the APB reset");
    poll_status(0, 1'b0, "pending flag after the APB reset");
    poll_status(1, 1'b1, "core keeps its configuration over the APB reset");
    read_expect(ADDR_STATUS, 32'h2, 1'b0, "STATUS with the applied set cleared and the core running");
    working_set_lost = 1'b1;
    apb_unlock();
    $display("APB reset in mid-traffic at LLR beat %0d", exp_index);
  endtask

  task automatic scenario();
    case (test_name)
      "core_reset": scenario_core_reset();
      "core_stall": scenario_core_stall();
      "apb_reset": scenario_apb_reset();
      default: begin
      end
    endcase
  endtask

  task automatic run_traffic();
    traffic_on = 1'b1;
    monitor_on = 1'b1;
    fork
      channel_driver();
      iq_driver();
      scenario();
    join
    while (exp_index < llr_count || llr_suspended)
      @(posedge clk);
    repeat (DRAIN_CYCLES)
      @(posedge clk);
    if (beats_checked == 0)
      fail("no LLR beat was checked");
    report_re_spread();
    $display("%0d LLR beats checked, %0d core resets, %0d APB resets", beats_checked, core_resets, apb_resets);
  endtask

  // The steady-state window runs from the first LLR beat of slot 1 to the end
  // of the cycle of the last beat of slot 2, so that it holds the REs of both
  // slots whole and leaves out the start-up of slot 0. At 256QAM and 4 layers
  // every RE is four beats, so the full rate that qam256 must hold there leaves
  // no cycle of the window without a beat.
  task automatic report_throughput();
    real window_ns;
    real re_per_us;
    int window_cycles;
    int res;
    window_ns = slot_end_ns[2] + period_ns - slot_start_ns[1];
    window_cycles = int'(window_ns / period_ns);
    res = slot_res[1] + slot_res[2];
    re_per_us = res * 1000.0 / window_ns;
    $display("steady state: %0d REs in %.1f ns, %0d cycles (%.2f cycles a RE)", res, window_ns, window_cycles,
             window_ns / period_ns / res);
    $display("FIGURE steady_start_ns %.1f", slot_start_ns[1]);
    $display("FIGURE steady_end_ns %.1f", slot_end_ns[2] + period_ns);
    $display("FIGURE re_per_us %.1f", re_per_us);
    if (test_name == "qam256" && window_cycles > FULL_RATE_CYCLES_PER_RE * res)
      fail($sformatf("%0d cycles for %0d REs, more than %0d cycles an RE", window_cycles, res,
                     FULL_RATE_CYCLES_PER_RE));
    if (re_per_us < MIN_RE_PER_US)
      fail($sformatf("%.1f REs a microsecond, below %.0f", re_per_us, MIN_RE_PER_US));
  endtask

  // no valid applied set, no reload
  task automatic expect_core_waiting(input string label, input int index, input logic [31:0] value);
    if (!core_waits)
      fail($sformatf("%s: the bench's record holds a valid applied set", label));
    for (int k = 0; k < WAIT_FOR_APPLY_READS; k++) begin
      read_expect(ADDR_STATUS, 32'h0, 1'b0, {label, ", STATUS before APPLY"});
      read_expect(ADDR_CTRL, 32'h0, 1'b0, {label, ", CTRL before APPLY"});
    end
    write_ok(reg_address(index), value);
    read_expect(reg_address(index), value, 1'b0, {label, ", write before APPLY"});
  endtask

  task automatic apply_and_wait(input string label);
    logic [31:0] data;
    logic error;
    write_ok(ADDR_CTRL, 32'h1);
    apb_read(ADDR_STATUS, data, error);
    if (error || (data !== 32'h5 && data !== 32'h6))
      fail($sformatf("%s: STATUS reads %h pslverr %b right after APPLY", label, data, error));
    poll_ctrl_idle(label);
    poll_status(1, 1'b1, label);
    read_expect(ADDR_STATUS, 32'h6, 1'b0, {label, ", STATUS with the core configured"});
  endtask

  // A refused write to CTRL leaves CTRL, STATUS and the working set as they were.
  task automatic write_ctrl(input logic [31:0] data, input logic [31:0] working [0:REGS-1],
                            input string label);
    logic [31:0] status;
    logic error;
    string broken;
    broken = map_error(working);
    if (broken == "") begin
      write_ok(ADDR_CTRL, data);
      if (data[0])
        poll_ctrl_idle(label);
      return;
    end
    apb_read(ADDR_STATUS, status, error);
    apb_write(ADDR_CTRL, data, error);
    if (!error)
      fail($sformatf("%s: write of %h to CTRL with %s was not refused", label, data, broken));
    read_expect(ADDR_CTRL, 32'h0, 1'b0, {label, ", CTRL after the refused write"});
    read_expect(ADDR_STATUS, status, 1'b0, {label, ", STATUS after the refused write"});
    for (int r = 0; r < REGS; r++)
      read_expect(reg_address(r), working[r], 1'b0, {label, ", ", reg_name(r), " after the refused write"});
    $display("%s: write of %h to CTRL refused with %s", label, data, broken);
  endtask

  // register run
  task automatic test_registers();
    logic [31:0] expected [0:REGS-1];
    logic [31:0] data;
    logic error;
    bit refused;
    bit accepted;
    logic [11:0] unmapped [9] = '{12'h010, 12'h0FC, 12'h114, 12'h134, 12'h154, 12'h160,
                                  12'h200, 12'hFFC, 12'h00D};

    apb_lock();

    // reset values, read while the core is still in reset
    read_expect(ADDR_ID, ID_VALUE, 1'b0, "ID");
    read_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL reset value");
    read_expect(ADDR_STATUS, 32'h0, 1'b0, "STATUS reset value");
    for (int r = 0; r < REGS; r++) begin
      expected[r] = reg_reset(r);
      read_expect(reg_address(r), expected[r], 1'b0, {reg_name(r), " reset value"});
    end

    // nothing committed before the first APPLY
    core_reset_set(1'b1);
    expect_core_waiting("power-up", 0, expected[0]);
    apply_and_wait("first APPLY");

    // read and write
    for (int r = 0; r < REGS; r++) begin
      write_ok(reg_address(r), 32'hFFFF_FFFF);
      read_expect(reg_address(r), reg_mask(r), 1'b0, {reg_name(r), " all ones"});
      write_ok(reg_address(r), 32'h0);
      read_expect(reg_address(r), 32'h0, 1'b0, {reg_name(r), " zero"});
      random_apb = next_random(random_apb);
      data = random_apb;
      write_ok(reg_address(r), data);
      expected[r] = data & reg_mask(r);
      read_expect(reg_address(r), expected[r], 1'b0, {reg_name(r), " pattern"});
    end

    // byte strobes
    for (int r = 0; r < REGS; r++) begin
      for (int b = 0; b < 4; b++) begin
        write_ok(reg_address(r), 32'h0);
        apb_transfer(1'b1, reg_address(r), 32'hFFFF_FFFF, 4'(1 << b), data, error, 1'b0);
        if (error)
          fail($sformatf("strobed write to %s returned apb_pslverr", reg_name(r)));
        read_expect(reg_address(r), reg_mask(r) & (32'hFF << (8 * b)), 1'b0,
                    $sformatf("%s byte %0d strobe", reg_name(r), b));
      end
      write_ok(reg_address(r), expected[r]);
      apb_transfer(1'b1, reg_address(r), ~expected[r], 4'h0, data, error, 1'b0);
      read_expect(reg_address(r), expected[r], 1'b0, {reg_name(r), " without strobes"});
    end

    // read-only and unused bits
    apb_write(ADDR_ID, 32'h0, error);
    read_expect(ADDR_ID, ID_VALUE, 1'b0, "ID after a write");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, error);
    poll_status(0, 1'b0, "STATUS after a write");
    read_expect(ADDR_STATUS, 32'h6, 1'b0, "STATUS after a write");
    write_ctrl(32'hFFFF_FFFE, expected, "random working set");
    read_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL after writing unused bits");

    // unmapped addresses
    foreach (unmapped[k]) begin
      read_expect(unmapped[k], 32'h0, 1'b1, "unmapped read");
      apb_write(unmapped[k], 32'hFFFF_FFFF, error);
      if (!error)
        fail($sformatf("write to unmapped address %h without apb_pslverr", unmapped[k]));
    end
    for (int r = 0; r < REGS; r++)
      read_expect(reg_address(r), expected[r], 1'b0, {reg_name(r), " after unmapped writes"});

    // bundle maps at and past their range, on disabled and enabled carriers
    write_ctrl(32'h1, expected, "random working set");
    for (int c = 0; c < 3; c++) begin
      expected[1 + 5 * c] = 32'h0;
      write_ok(reg_address(1 + 5 * c), expected[1 + 5 * c]);
      expected[2 + 5 * c] = 32'h0000_0100 | 32'(20 * c);
      write_ok(reg_address(2 + 5 * c), expected[2 + 5 * c]);
    end
    expected[7] = 32'h0000_0005;
    write_ok(reg_address(7), expected[7]);
    write_ctrl(32'h1, expected, "COUNT 0 on disabled carrier 1");
    expected[6] = 32'h0000_0001;
    expected[7] = 32'h0000_0105;
    expected[11] = 32'h0000_0001;
    expected[12] = 32'h0000_0A3C;
    write_ok(reg_address(6), expected[6]);
    write_ok(reg_address(7), expected[7]);
    write_ok(reg_address(11), expected[11]);
    write_ok(reg_address(12), expected[12]);
    write_ctrl(32'h1, expected, "FIRST 60 COUNT 10 on enabled carrier 2");
    expected[12] = 32'h0000_093C;
    write_ok(reg_address(12), expected[12]);
    expected[2] = 32'h0000_4500;
    write_ok(reg_address(2), expected[2]);
    if (map_error(expected) != "")
      fail({"bench error, the directed maps break the range: ", map_error(expected)});
    write_ctrl(32'h1, expected, "FIRST + COUNT = 69");
    poll_ctrl_idle("APPLY of maps that end on bundle 68");
    read_expect(ADDR_STATUS, 32'h6, 1'b0, "STATUS after maps that end on bundle 68");

    // APPLY pending while the core is held in reset
    core_reset_set(1'b0);
    poll_status(1, 1'b0, "STATUS[1] while the core is in reset");
    write_ok(reg_address(0), 32'd3);
    expected[0] = 32'd3;
    write_ok(ADDR_CTRL, 32'h1);
    read_expect(ADDR_CTRL, 32'h1, 1'b0, "APPLY pending");
    read_expect(ADDR_STATUS, 32'h5, 1'b0, "STATUS with APPLY pending and the core in reset");
    write_refused(reg_address(0), 32'd5);
    write_refused(reg_address(15), 32'h12345);
    write_refused(reg_address(1), 32'h37);
    write_refused(ADDR_CTRL, 32'h1);
    write_refused(ADDR_CTRL, 32'h0);
    for (int r = 0; r < REGS; r++)
      read_expect(reg_address(r), expected[r], 1'b0, {reg_name(r), " after refused writes"});
    read_expect(unmapped[0], 32'h0, 1'b1, "unmapped read with APPLY pending");
    repeat (20)
      @(posedge apb_pclk);
    read_expect(ADDR_CTRL, 32'h1, 1'b0, "APPLY still pending with the core in reset");
    core_reset_set(1'b1);
    poll_ctrl_idle("APPLY after the core reset ends");
    poll_status(1, 1'b1, "core configured after its reset");
    read_expect(ADDR_STATUS, 32'h6, 1'b0, "STATUS after the transfer");
    write_ok(reg_address(0), 32'd7);
    expected[0] = 32'd7;
    read_expect(reg_address(0), 32'd7, 1'b0, "SLOT_CFG after the transfer");

    // APPLY interrupted by a core reset
    write_ok(ADDR_CTRL, 32'h1);
    core_reset_set(1'b0);
    repeat (3)
      @(posedge apb_pclk);
    core_reset_set(1'b1);
    poll_status(1, 1'b1, "core configured after a reset during APPLY");
    poll_ctrl_idle("APPLY interrupted by a core reset");

    // Reload after a core reset alone. Writes come back to back from the
    // release, so some are taken before the reload shows and some after it.
    core_reset_set(1'b0);
    repeat (3)
      @(posedge apb_pclk);
    core_reset_set(1'b1);
    refused = 1'b0;
    accepted = 1'b0;
    for (int k = 0; k < 24 && !accepted; k++) begin
      data = 32'(1 + k % 14);
      apb_write(reg_address(0), data, error);
      if (error && !refused) begin
        refused = 1'b1;
        read_expect(reg_address(0), expected[0], 1'b0, "SLOT_CFG after a write refused by the reload");
      end else if (!error) begin
        expected[0] = data;
        accepted = refused;
      end
    end
    if (!refused)
      fail("no write was refused while the core reloaded the applied set after its reset");
    if (!accepted)
      fail("writes were still refused 24 accesses after the core reset");
    $display("reload after a core reset: a write refused and then repeated");
    read_expect(reg_address(0), expected[0], 1'b0, "SLOT_CFG repeated after the reload");
    poll_ctrl_idle("reload after a core reset");
    poll_status(1, 1'b1, "core configured by the reload");

    // a write right behind APPLY is refused or taken whole
    write_ok(ADDR_CTRL, 32'h1);
    apb_write(reg_address(0), 32'd9, error);
    if (!error)
      expected[0] = 32'd9;
    read_expect(reg_address(0), expected[0], 1'b0, $sformatf("SLOT_CFG after a write with pslverr %b", error));
    poll_ctrl_idle("APPLY with the core running");

    // APB reset, with a read in the first cycle after apb_presetn rises
    apb_reset_assert();
    apb_reset_release();
    apb_transfer(1'b0, reg_address(0), 32'h0, 4'h0, data, error, 1'b1);
    if (data !== reg_reset(0) || error)
      fail($sformatf("read in the first cycle after apb_presetn rose gave %h pslverr %b", data, error));
    require_wait_states("read in the first cycle after apb_presetn rose");
    write_ok(reg_address(0), 32'd6);
    for (int r = 0; r < REGS; r++)
      read_expect(reg_address(r), (r == 0) ? 32'd6 : reg_reset(r), 1'b0, {reg_name(r), " after the APB reset"});
    read_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL after the APB reset");
    poll_status(1, 1'b1, "core keeps its configuration over the APB reset");
    read_expect(ADDR_STATUS, 32'h2, 1'b0, "STATUS with the applied set cleared and the core running");

    // core reset after the APB reset
    core_reset_set(1'b0);
    poll_status(1, 1'b0, "STATUS[1] while the core is in reset");
    core_reset_set(1'b1);
    expect_core_waiting("core reset after an APB reset", 0, 32'd6);

    // APB reset cancels an APPLY that the core, held in reset, cannot take
    core_reset_set(1'b0);
    write_ok(ADDR_CTRL, 32'h1);
    read_expect(ADDR_CTRL, 32'h1, 1'b0, "APPLY pending before the APB reset");
    read_expect(ADDR_STATUS, 32'h5, 1'b0, "STATUS with APPLY pending before the APB reset");
    apb_reset_assert();
    apb_reset_release();
    read_expect(ADDR_CTRL, 32'h0, 1'b0, "APPLY cancelled by the APB reset");
    read_expect(ADDR_STATUS, 32'h0, 1'b0, "STATUS after the cancelled APPLY");
    core_reset_set(1'b1);
    expect_core_waiting("APB reset during a core reset", 5, 32'h3FF);
    apply_and_wait("APPLY after both resets");
    read_expect(reg_address(5), 32'h3FF, 1'b0, "CB_LEN_LONG[0] after both resets");

    apb_unlock();
  endtask

  // run selection
  task automatic configure();
    test_name = "smoke";
    seed = 1;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    period_ns = 0.714;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    llr_ready_percent = 100;
    llr_stall_permille = 0;
    gap_percent = 0;
    cycle_limit = 200000;
    case (test_name)
      "smoke": case_name = "smoke";
      "workload": case_name = "workload";
      "qam256": case_name = "qam256";
      "mods": case_name = "mods";
      "backpressure": begin
        case_name = "backpressure";
        llr_ready_percent = 60;
        llr_stall_permille = 8;
        gap_percent = 30;
      end
      "core_reset": case_name = "core_reset";
      "core_stall": case_name = "mods";
      "apb_reset": case_name = "reset";
      "cfgchange": begin
        case_name = "cfgchange";
        llr_ready_percent = 55;
        llr_stall_permille = 5;
      end
      "codeblocks": case_name = "codeblocks";
      "pair3": case_name = "pair3";
      "tlasterr": case_name = "tlasterr";
      "registers": case_name = "";
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    case_dir = {"tests/cases/", case_name};
    if ($value$plusargs("case_dir=%s", case_dir)) begin
    end
    random_llr = 32'h9E37_79B9 ^ seed;
    random_iq = 32'h85EB_CA6B ^ (seed * 3);
    random_ch = 32'hC2B2_AE35 ^ (seed * 7);
    random_apb = 32'h27D4_EB2F ^ (seed * 11);
  endtask

  task automatic init_state();
    working_set_lost = 1'b0;
    apb_busy = 1'b0;
    traffic_on = 1'b0;
    monitor_on = 1'b0;
    llr_count = 0;
    reset_check_on = 1'b0;
    llr_hold = 1'b0;
    llr_suspended = 1'b0;
    resync_pending = 1'b0;
    exp_index = 0;
    beats_checked = 0;
    beats_since_reset = 0;
    last_seq_seen = -1;
    core_resets = 0;
    open_resets = 0;
    llr_edge = 0;
    ready_low_edge = -1;
    pair3_take_edge = -longint'(ENGINE_LIMIT_CYCLES + LATENCY_LIMIT + 1);
    channel_last_user = '1;
    foreach (beat_edges[k])
      beat_edges[k] = -1;
    foreach (spread_max[w, m, l]) begin
      spread_max[w][m][l] = -1;
      spread_count[w][m][l] = 0;
    end
    first_take_ns = -1.0;
    first_take = "";
    reset_ports = "";
    apb_resets = 0;
    resync_slot = 0;
    ch_index = 0;
    iq_index = 0;
    ch_done_slot = -1;
    channel_steady = 1'b0;
    bundle_end_cycle = 0;
    first_bundle_cycle = -1;
    disabled_slot_cycle = -1;
    cycle = 0;
    idle_cycles = 0;
    stall_left = 0;
    llr_last_valid = 1'b0;
    llr_last_ready = 1'b0;
    llr_last_beat = '0;
    applied_valid = 1'b0;
    core_waits = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    apb_low_edges = 0;
    apb_high_edges = 0;
    apb_wait_states = 0;
    for (int r = 0; r < REGS; r++)
      mirror[r] = reg_reset(r);
    for (int s = 0; s <= SLOT_MAX; s++) begin
      slot_start_ns[s] = 0.0;
      slot_end_ns[s] = 0.0;
    end

    rst_n = 1'b0;
    apb_presetn = 1'b0;
    s_iq_tvalid = 1'b0;
    s_iq_tdata = '0;
    s_iq_tuser = '0;
    s_iq_tlast = 1'b0;
    s_ch_tvalid = 1'b0;
    s_ch_tdata = '0;
    s_ch_tuser = '0;
    s_ch_tlast = 1'b0;
    m_llr_tready = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  initial begin
    init_state();
    configure();
    if (test_name != "registers") begin
      load_case();
      check_case_content();
    end
    $display("test %s, seed %0d, core clock %.3f ns", test_name, seed, period_ns);

    // both resets from the start; outputs are judged once the reset has acted
    repeat (4)
      @(posedge clk);
    reset_check_on = 1'b1;
    repeat (3)
      @(posedge apb_pclk);
    #(APB_PERIOD_NS * 0.27);
    apb_presetn = 1'b1;
    if (test_name != "registers")
      core_reset_set(1'b1);

    if (test_name == "registers") begin
      monitor_on = 1'b1;
      test_registers();
    end
    else
      run_traffic();
    if (test_name == "workload" || test_name == "qam256")
      report_throughput();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
