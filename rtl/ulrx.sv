module ulrx
  import ulrx_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_iq_tvalid,
  output logic         s_iq_tready,
  input  logic [255:0] s_iq_tdata,
  input  logic [20:0]  s_iq_tuser,
  input  logic         s_iq_tlast,

  input  logic         s_ch_tvalid,
  output logic         s_ch_tready,
  input  logic [255:0] s_ch_tdata,
  input  logic [12:0]  s_ch_tuser,
  input  logic         s_ch_tlast,

  output logic         m_llr_tvalid,
  input  logic         m_llr_tready,
  output logic [63:0]  m_llr_tdata,
  output logic [7:0]   m_llr_tkeep,
  output logic [12:0]  m_llr_tuser,
  output logic         m_llr_tlast,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic rst;
  logic apb_rst;
  logic apb_reset_seen;

  ulrx_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  ulrx_reset_sync u_apb_reset (
    .clk      (apb_pclk),
    .rst_n_in (apb_presetn),
    .rst      (apb_rst)
  );

  // The core notes an APB reset that overlaps its own, because a reset of both domains
  // together starts the streams afresh and needs no search for a slot boundary.
  ulrx_sync u_apb_reset_sync (
    .clk (clk),
    .d   (apb_rst),
    .q   (apb_reset_seen)
  );

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // configuration
  slot_cfg_t applied_cfg;
  logic      apply_start;
  logic      applied_valid;
  logic      apply_pending;
  logic      core_configured;
  slot_cfg_t cfg;
  logic      cfg_valid;

  ulrx_apb_regs u_apb_regs (
    .apb_clk         (apb_pclk),
    .apb_rst         (apb_rst),
    .paddr           (apb_paddr),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .pwdata          (apb_pwdata),
    .pstrb           (apb_pstrb),
    .pprot           (apb_pprot),
    .pready          (apb_pready),
    .prdata          (apb_prdata),
    .pslverr         (apb_pslverr),
    .applied_cfg     (applied_cfg),
    .apply_start     (apply_start),
    .applied_valid   (applied_valid),
    .apply_pending   (apply_pending),
    .core_configured (core_configured)
  );

  ulrx_config_cdc u_config_cdc (
    .apb_clk         (apb_pclk),
    .apb_rst         (apb_rst),
    .clk             (clk),
    .rst             (rst),
    .applied_cfg     (applied_cfg),
    .apply_start     (apply_start),
    .applied_valid   (applied_valid),
    .apply_pending   (apply_pending),
    .core_configured (core_configured),
    .cfg             (cfg),
    .cfg_valid       (cfg_valid)
  );

  // slot halves
  logic                  engine_in_valid;
  logic                  engine_in_ready;
  logic [255:0]          engine_in_data;
  logic [9:0]            engine_in_tag;
  logic                  engine_done;
  logic                  engine_done_half;
  logic [1:0]            half_held;
  logic [1:0]            half_complete;
  logic [1:0]            half_iq_done;
  logic [1:0][2:0]       half_slot;
  logic                  oldest_half;
  slot_cfg_t [1:0]       half_cfg;
  logic                  iq_done;
  logic                  iq_done_half;
  logic                  iq_empty;
  logic                  slot_finished;
  logic                  slot_finished_half;

  ulrx_channel_in u_channel_in (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .s_ch_tvalid        (s_ch_tvalid),
    .s_ch_tready        (s_ch_tready),
    .s_ch_tdata         (s_ch_tdata),
    .s_ch_tuser         (s_ch_tuser),
    .s_ch_tlast         (s_ch_tlast),
    .cfg                (cfg),
    .cfg_valid          (cfg_valid),
    .apb_reset          (apb_reset_seen),
    .engine_valid       (engine_in_valid),
    .engine_ready       (engine_in_ready),
    .engine_data        (engine_in_data),
    .engine_tag         (engine_in_tag),
    .engine_done        (engine_done),
    .engine_done_half   (engine_done_half),
    .iq_done            (iq_done),
    .iq_done_half       (iq_done_half),
    .iq_empty           (iq_empty),
    .slot_finished      (slot_finished),
    .slot_finished_half (slot_finished_half),
    .half_held          (half_held),
    .half_complete      (half_complete),
    .half_iq_done       (half_iq_done),
    .half_slot          (half_slot),
    .oldest_half        (oldest_half),
    .half_cfg           (half_cfg)
  );

  // weight engine
  logic         weight_write_valid;
  logic [10:0]  weight_write_row;
  logic [255:0] weight_write_data;
  logic         sinr_write_valid;
  logic [8:0]   sinr_write_addr;
  logic [63:0]  sinr_write_data;

  ulrx_weight_engine u_weight_engine (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (engine_in_valid),
    .in_ready  (engine_in_ready),
    .in_data   (engine_in_data),
    .in_tag    (engine_in_tag),
    .w_valid   (weight_write_valid),
    .w_row     (weight_write_row),
    .w_data    (weight_write_data),
    .s_valid   (sinr_write_valid),
    .s_addr    (sinr_write_addr),
    .s_data    (sinr_write_data),
    .done      (engine_done),
    .done_half (engine_done_half)
  );

  // iq input
  logic [1:0]       bank_write_valid;
  logic [1:0][2:0]  bank_write_bank;
  logic [1:0][6:0]  bank_write_addr;
  logic [1:0][63:0] bank_write_data;
  logic             bank_write_ready;
  logic             fill_free;
  logic [1:0]       fill_slot;
  logic             fill_claim;
  bundle_desc_t     fill_desc;
  logic             fill_done;
  logic [1:0]       fill_done_slot;

  ulrx_decompress u_decompress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .s_iq_tvalid    (s_iq_tvalid),
    .s_iq_tready    (s_iq_tready),
    .s_iq_tdata     (s_iq_tdata),
    .s_iq_tuser     (s_iq_tuser),
    .s_iq_tlast     (s_iq_tlast),
    .cfg_valid      (cfg_valid),
    .half_held      (half_held),
    .half_complete  (half_complete),
    .half_iq_done   (half_iq_done),
    .half_slot      (half_slot),
    .oldest_half    (oldest_half),
    .half_cfg       (half_cfg),
    .iq_done        (iq_done),
    .iq_done_half   (iq_done_half),
    .iq_empty       (iq_empty),
    .write_valid    (bank_write_valid),
    .write_bank     (bank_write_bank),
    .write_addr     (bank_write_addr),
    .write_data     (bank_write_data),
    .write_ready    (bank_write_ready),
    .fill_free      (fill_free),
    .fill_slot      (fill_slot),
    .fill_claim     (fill_claim),
    .fill_desc      (fill_desc),
    .fill_done      (fill_done),
    .fill_done_slot (fill_done_slot)
  );

  // stores
  logic               bundle_valid;
  bundle_desc_t       bundle_desc;
  logic [1:0]         bundle_slot;
  logic               bundle_take;
  logic               bundle_release;
  logic               bank_read_valid;
  logic [6:0]         bank_read_addr;
  logic [7:0][63:0]   bank_read_data;
  logic               weight_read_valid;
  logic [10:0]        weight_read_row;
  logic [255:0]       weight_read_data;
  logic               sinr_read_valid;
  logic [8:0]         sinr_read_addr;
  logic [63:0]        sinr_read_data;
  logic               weight_write_upcoming;
  logic [2:0]         weight_write_pair;
  logic               sinr_write_upcoming;
  logic               sinr_write_half;

  ulrx_antenna_buffer u_antenna_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .write_valid    (bank_write_valid),
    .write_bank     (bank_write_bank),
    .write_addr     (bank_write_addr),
    .write_data     (bank_write_data),
    .write_ready    (bank_write_ready),
    .fill_free      (fill_free),
    .fill_slot      (fill_slot),
    .fill_claim     (fill_claim),
    .fill_desc      (fill_desc),
    .fill_done      (fill_done),
    .fill_done_slot (fill_done_slot),
    .bundle_valid   (bundle_valid),
    .bundle_desc    (bundle_desc),
    .bundle_slot    (bundle_slot),
    .bundle_take    (bundle_take),
    .bundle_release (bundle_release),
    .read_valid     (bank_read_valid),
    .read_addr      (bank_read_addr),
    .read_data      (bank_read_data)
  );

  ulrx_weight_store u_weight_store (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_valid (weight_write_valid),
    .write_row   (weight_write_row),
    .write_data  (weight_write_data),
    .write_upcoming      (weight_write_upcoming),
    .write_upcoming_pair (weight_write_pair),
    .read_valid  (weight_read_valid),
    .read_row    (weight_read_row),
    .read_data   (weight_read_data)
  );

  ulrx_sinr_store u_sinr_store (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_valid (sinr_write_valid),
    .write_addr  (sinr_write_addr),
    .write_data  (sinr_write_data),
    .write_upcoming      (sinr_write_upcoming),
    .write_upcoming_half (sinr_write_half),
    .read_valid  (sinr_read_valid),
    .read_addr   (sinr_read_addr),
    .read_data   (sinr_read_data)
  );

  // equalizer control
  logic         llr_beat_sent;
  logic         llr_credit_wait;
  logic         eq_active;
  eq_sideband_t sideband_c2;
  logic         sideband_early_valid;
  eq_sideband_t sideband_early;
  logic         sideband_llr_valid;
  eq_sideband_t sideband_llr;
  logic [5:0]   stamp_llr;
  logic [5:0]   cycle_stamp;

  ulrx_eq_control #(
    .NUM_LANES (NUM_LANES)
  ) u_eq_control (
    .clk                (clk),
    .rst                (rst),
    .bundle_valid       (bundle_valid),
    .bundle_desc        (bundle_desc),
    .bundle_slot        (bundle_slot),
    .bundle_take        (bundle_take),
    .bundle_release     (bundle_release),
    .bank_read_valid    (bank_read_valid),
    .bank_read_addr     (bank_read_addr),
    .weight_read_valid  (weight_read_valid),
    .weight_read_row    (weight_read_row),
    .sinr_read_valid    (sinr_read_valid),
    .sinr_read_addr     (sinr_read_addr),
    .weight_write_valid (weight_write_upcoming),
    .weight_write_pair  (weight_write_pair),
    .sinr_write_valid   (sinr_write_upcoming),
    .sinr_write_half    (sinr_write_half),
    .llr_beat_sent      (llr_beat_sent),
    .credit_wait        (llr_credit_wait),
    .active             (eq_active),
    .sideband_c2        (sideband_c2),
    .sideband_early_valid (sideband_early_valid),
    .sideband_early     (sideband_early),
    .sideband_llr_valid (sideband_llr_valid),
    .sideband_llr       (sideband_llr),
    .stamp_llr          (stamp_llr),
    .cycle_stamp        (cycle_stamp)
  );

  // lanes, combiner and demapper share one gated clock
  logic eq_clk;

  ulrx_clock_gate u_eq_clock_gate (
    .clk       (clk),
    .enable    (eq_active),
    .force_on  (rst),
    .scan_en   (scan_en),
    .gated_clk (eq_clk)
  );

  logic [NUM_LANES-1:0][35:0] lane_product_i_sum;
  logic [NUM_LANES-1:0][35:1] lane_product_i_carry;
  logic [NUM_LANES-1:0][35:0] lane_product_q_sum;
  logic [NUM_LANES-1:0][35:1] lane_product_q_carry;

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    ulrx_eq_lane u_lane (
      .clk       (eq_clk),
      .bank_word (bank_read_data[k]),
      .re_odd    (sideband_c2.re_odd),
      .weight    (weight_read_data[32*k +: 32]),
      .product_i_sum   (lane_product_i_sum[k]),
      .product_i_carry (lane_product_i_carry[k]),
      .product_q_sum   (lane_product_q_sum[k]),
      .product_q_carry (lane_product_q_carry[k])
    );
  end

  logic [23:0] equalized_rounded_i;
  logic [23:0] equalized_rounded_q;

  ulrx_eq_combine #(
    .NUM_LANES (NUM_LANES)
  ) u_eq_combine (
    .clk       (eq_clk),
    .product_i_sum   (lane_product_i_sum),
    .product_i_carry (lane_product_i_carry),
    .product_q_sum   (lane_product_q_sum),
    .product_q_carry (lane_product_q_carry),
    .x_rounded_i (equalized_rounded_i),
    .x_rounded_q (equalized_rounded_q)
  );

  logic [7:0][7:0] llr;

  ulrx_demapper u_demapper (
    .clk        (eq_clk),
    .sinr_word  (sinr_read_data),
    .layer      (sideband_c2.layer),
    .modulation (sideband_c2.modulation),
    .x_rounded_i (equalized_rounded_i),
    .x_rounded_q (equalized_rounded_q),
    .llr        (llr)
  );

  // llr output
  ulrx_llr_out u_llr_out (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .llr_valid_early    (sideband_early_valid),
    .sideband_early     (sideband_early),
    .llr_valid          (sideband_llr_valid),
    .sideband           (sideband_llr),
    .llr                (llr),
    .stamp              (stamp_llr),
    .cycle_stamp        (cycle_stamp),
    .half_cfg           (half_cfg),
    .m_llr_tvalid       (m_llr_tvalid),
    .m_llr_tready       (m_llr_tready),
    .m_llr_tdata        (m_llr_tdata),
    .m_llr_tkeep        (m_llr_tkeep),
    .m_llr_tuser        (m_llr_tuser),
    .m_llr_tlast        (m_llr_tlast),
    .credit_wait        (llr_credit_wait),
    .beat_sent          (llr_beat_sent),
    .slot_finished      (slot_finished),
    .slot_finished_half (slot_finished_half)
  );

endmodule
