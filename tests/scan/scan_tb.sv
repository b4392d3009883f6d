`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int LIMIT = 2000;
  localparam int PATTERN = 512;
  localparam int CYCLES = 2 * LIMIT + PATTERN;
  localparam real PERIOD = 10.0;

  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  // a constant, so that the simulator folds it into every scan mux and drops the functional logic
  wire          scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         s_iq_tready;
  logic         s_ch_tready;
  logic         m_llr_tvalid;
  logic [63:0]  m_llr_tdata;
  logic [7:0]   m_llr_tkeep;
  logic [12:0]  m_llr_tuser;
  logic         m_llr_tlast;
  logic         apb_pready;
  logic [31:0]  apb_prdata;
  logic         apb_pslverr;

  ulrx dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .s_iq_tvalid  (1'b0),
    .s_iq_tready  (s_iq_tready),
    .s_iq_tdata   (256'd0),
    .s_iq_tuser   (21'd0),
    .s_iq_tlast   (1'b0),
    .s_ch_tvalid  (1'b0),
    .s_ch_tready  (s_ch_tready),
    .s_ch_tdata   (256'd0),
    .s_ch_tuser   (13'd0),
    .s_ch_tlast   (1'b0),
    .m_llr_tvalid (m_llr_tvalid),
    .m_llr_tready (1'b0),
    .m_llr_tdata  (m_llr_tdata),
    .m_llr_tkeep  (m_llr_tkeep),
    .m_llr_tuser  (m_llr_tuser),
    .m_llr_tlast  (m_llr_tlast),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (1'b1),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_pstrb    (4'd0),
    .apb_pprot    (3'd0),
    .apb_pready   (apb_pready),
    .apb_prdata   (apb_prdata),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // both clocks run together in shift
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) apb_pclk = ~apb_pclk;

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] response [CYCLES];
  logic [31:0]       lfsr = 32'hACE1_2D5B;

  // zeros to flush, one marker, then a pseudo-random pattern
  function automatic void make_stimulus();
    for (int t = 0; t < CYCLES; t++) begin
      if (t < LIMIT) begin
        stimulus[t] = '0;
      end else if (t == LIMIT) begin
        stimulus[t] = '1;
      end else begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        stimulus[t] = lfsr[15:0] ^ lfsr[31:16];
      end
    end
  endfunction

  int expected_length [CHAINS];
  int expected_inversions [CHAINS];
  int failures = 0;

  function automatic void read_expectations();
    for (int k = 0; k < CHAINS; k++) begin
      expected_length[k] = -1;
      expected_inversions[k] = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", k), expected_length[k]));
      void'($value$plusargs($sformatf("inversions%0d=%%d", k), expected_inversions[k]));
    end
  endfunction

  // Input bit t is applied before posedge t and response t is sampled after it,
  // so bit t reaches the output as response t + length - 1.
  function automatic void check_chain(int k);
    int first_change;
    int length;
    logic invert;
    logic settled;

    for (int t = 0; t < CYCLES; t++) begin
      if ($isunknown(response[t][k])) begin
        $display("BENCH FAIL: chain %0d: scan_out is X at shift %0d", k, t);
        failures++;
        return;
      end
    end

    settled = response[LIMIT - 1][k];
    first_change = -1;
    for (int t = LIMIT; t < CYCLES; t++) begin
      if (response[t][k] != settled) begin
        first_change = t;
        break;
      end
    end
    if (first_change < 0) begin
      $display("BENCH FAIL: chain %0d: marker never seen at scan_out", k);
      failures++;
      return;
    end

    length = first_change - LIMIT + 1;
    invert = expected_inversions[k] >= 0 ? 1'(expected_inversions[k] % 2) : 1'(length % 2);
    if (settled != invert) begin
      $display("BENCH FAIL: chain %0d: length %0d, flushed zeros show as %0b, expected %0b", k, length, settled, invert);
      failures++;
    end
    if (expected_length[k] >= 0 && length != expected_length[k]) begin
      $display("BENCH FAIL: chain %0d: length %0d, netlist has %0d flops", k, length, expected_length[k]);
      failures++;
    end
    for (int t = first_change; t < CYCLES; t++) begin
      if (response[t][k] != (stimulus[t - length + 1][k] ^ invert)) begin
        $display("BENCH FAIL: chain %0d: pattern mismatch at shift %0d (length %0d)", k, t, length);
        failures++;
        return;
      end
    end
    $display("chain %2d: length %4d, %s", k, length, invert ? "inverting" : "non-inverting");
  endfunction

  initial begin
    make_stimulus();
    read_expectations();
    for (int t = 0; t < CYCLES; t++) begin
      scan_in = stimulus[t];
      @(posedge clk);
      #(PERIOD / 4);
      response[t] = scan_out;
      @(negedge clk);
    end
    for (int k = 0; k < CHAINS; k++) check_chain(k);
    if (failures == 0) $display("BENCH PASS");
    else $error("BENCH FAIL: %0d scan chain failures", failures);
    $finish;
  end

endmodule
