package ulrx_pkg;

  // configuration of one carrier
  typedef struct packed {
    logic [19:0] cb_len_long;
    logic [19:0] cb_len_short;
    logic [7:0]  cb_short;
    logic [7:0]  cb_count;
    logic [6:0]  bundle_count;
    logic [6:0]  bundle_first;
    logic [1:0]  modulation;
    logic [1:0]  layers_m1;
    logic        enable;
  } carrier_cfg_t;

  // configuration of one slot
  typedef struct packed {
    carrier_cfg_t [2:0] carrier;
    logic [3:0]         symbols;
  } slot_cfg_t;

  // Carrier index 3 is never formed, but its 2 bits can hold it, so a lookup by index reads
  // zero settings there (a disabled carrier) to keep every read defined.
  function automatic carrier_cfg_t carrier_settings(slot_cfg_t cfg, logic [1:0] carrier);
    carrier_cfg_t [3:0] padded;
    padded = {{$bits(carrier_cfg_t){1'b0}}, cfg.carrier};
    return padded[carrier];
  endfunction

  localparam int CARRIERS = 3;
  localparam int ANTENNAS = 8;
  localparam int LAYERS = 4;
  localparam int BUNDLES = 69;
  localparam int ROWS_PER_HALF = 896;

  localparam int MOD_QPSK = 0;
  localparam int MOD_16QAM = 1;
  localparam int MOD_64QAM = 2;
  localparam int MOD_256QAM = 3;

  // bundle held in the antenna buffer, as the equalizer takes it
  typedef struct packed {
    logic [1:0]  carrier;
    logic [3:0]  symbol;
    logic [2:0]  slot;
    logic        half;
    logic        single_prb;
    logic [1:0]  modulation;
    logic [1:0]  layers_m1;
    logic [10:0] weight_row;
    logic [7:0]  sinr_word;
    logic        slot_first;
    logic        symbol_last;
    logic        slot_last;
  } bundle_desc_t;

  // equalizer sideband, one per layer cycle
  typedef struct packed {
    logic [1:0] carrier;
    logic [3:0] symbol;
    logic [2:0] slot;
    logic       half;
    logic [1:0] modulation;
    logic [1:0] layer;
    logic       re_odd;
    logic       re_first;
    logic       slot_first;
    logic       symbol_last;
    logic       slot_last;
  } eq_sideband_t;

  localparam int LLR_FIFO_DEPTH = 14;

endpackage
