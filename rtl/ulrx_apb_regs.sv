module ulrx_apb_regs
  import ulrx_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,
  output slot_cfg_t   applied_cfg,
  output logic        apply_start,
  output logic        applied_valid,
  input  logic        apply_pending,
  input  logic        core_configured
);

  localparam logic [31:0] BLOCK_ID = 32'h554C5258;

  localparam carrier_cfg_t CARRIER_RESET = '{
    cb_len_long:  20'd8,
    cb_len_short: 20'd8,
    cb_short:     8'd0,
    cb_count:     8'd0,
    bundle_count: 7'd1,
    bundle_first: 7'd0,
    modulation:   2'd0,
    layers_m1:    2'd0,
    enable:       1'b0
  };

  localparam slot_cfg_t SLOT_RESET = '{
    carrier: {CARRIERS{CARRIER_RESET}},
    symbols: 4'd14
  };

  // register offsets within a carrier
  localparam logic [2:0] CARRIER_CFG = 3'd0;
  localparam logic [2:0] BUNDLE_MAP = 3'd1;
  localparam logic [2:0] CB_MAP = 3'd2;
  localparam logic [2:0] CB_LEN_SHORT = 3'd3;
  localparam logic [2:0] CB_LEN_LONG = 3'd4;

  // setup phase
  // Address and direction are taken at the setup phase, so that no path runs from an APB input to
  // prdata or pslverr within the cycle. The input and output budgets leave nothing for one.
  logic        access;
  logic [11:0] address;
  logic        writing;

  // An access waits with pready low while the domain is in reset, so that none
  // completes into registers that are still being reset.
  always_ff @(posedge apb_clk) begin
    access <= psel & ~penable | access & ~pready;
    if (psel & ~penable) begin
      address <= paddr;
      writing <= pwrite;
    end
  end

  // bundle maps past their range
  // A working set with a carrier's COUNT at 0 or FIRST + COUNT above 69 is never applied: the
  // write to CTRL is refused, so that no committed set can address rows past a half.
  slot_cfg_t working;
  logic      map_range_error;

  always_comb begin
    map_range_error = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (working.carrier[c].bundle_count == 7'd0
          || 8'(working.carrier[c].bundle_first) + 8'(working.carrier[c].bundle_count) > 8'(BUNDLES)) begin
        map_range_error = 1'b1;
      end
    end
  end

  // address decode
  logic       select_id;
  logic       select_ctrl;
  logic       select_status;
  logic       select_slot;
  logic       select_carrier;
  logic [1:0] carrier;
  logic [2:0] field;
  logic       mapped;
  logic       guarded;
  logic       error;

  assign carrier = address[6:5];
  assign field = address[4:2];

  assign select_id = address == 12'h000;
  assign select_ctrl = address == 12'h004;
  assign select_status = address == 12'h008;
  assign select_slot = address == 12'h00C;
  assign select_carrier = address[11:7] == 5'b00010 && address[1:0] == 2'b00 && carrier != 2'd3
                          && field <= CB_LEN_LONG;

  assign mapped = select_id | select_ctrl | select_status | select_slot | select_carrier;
  assign guarded = select_ctrl | select_slot | select_carrier;
  assign error = ~mapped | writing & guarded & apply_pending | writing & select_ctrl & map_range_error;

  // access phase
  logic write_enable;

  assign pready = ~apb_rst;
  assign pslverr = access & error;
  assign write_enable = access & psel & penable & pready & writing & ~error;

  // read images
  logic [3:0][7:0][31:0] carrier_word;
  logic [31:0]           read_value;

  // The image has 4 carriers of 8 words, so that no index runs past its end.
  always_comb begin
    carrier_word = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      carrier_word[c][CARRIER_CFG] = {26'd0, working.carrier[c].modulation, 1'b0, working.carrier[c].layers_m1,
                                      working.carrier[c].enable};
      carrier_word[c][BUNDLE_MAP] = {17'd0, working.carrier[c].bundle_count, 1'b0, working.carrier[c].bundle_first};
      carrier_word[c][CB_MAP] = {16'd0, working.carrier[c].cb_short, working.carrier[c].cb_count};
      carrier_word[c][CB_LEN_SHORT] = {12'd0, working.carrier[c].cb_len_short};
      carrier_word[c][CB_LEN_LONG] = {12'd0, working.carrier[c].cb_len_long};
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = BLOCK_ID;
    end
    if (select_ctrl) begin
      read_value = {31'd0, apply_pending};
    end
    if (select_status) begin
      read_value = {29'd0, applied_valid, core_configured, apply_pending};
    end
    if (select_slot) begin
      read_value = {28'd0, working.symbols};
    end
    if (select_carrier) begin
      read_value = carrier_word[carrier][field];
    end
  end

  assign prdata = access ? read_value : 32'd0;

  // byte strobes
  logic [31:0] written;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      written[8*b +: 8] = pstrb[b] ? pwdata[8*b +: 8] : read_value[8*b +: 8];
    end
  end

  // working set
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      working <= SLOT_RESET;
    end

    if (write_enable && select_slot) begin
      working.symbols <= written[3:0];
    end

    for (int c = 0; c < CARRIERS; c++) begin
      if (write_enable && select_carrier && carrier == 2'(c)) begin
        case (field)
          CARRIER_CFG: begin
            working.carrier[c].enable <= written[0];
            working.carrier[c].layers_m1 <= written[2:1];
            working.carrier[c].modulation <= written[5:4];
          end
          BUNDLE_MAP: begin
            working.carrier[c].bundle_first <= written[6:0];
            working.carrier[c].bundle_count <= written[14:8];
          end
          CB_MAP: begin
            working.carrier[c].cb_count <= written[7:0];
            working.carrier[c].cb_short <= written[15:8];
          end
          CB_LEN_SHORT: begin
            working.carrier[c].cb_len_short <= written[19:0];
          end
          CB_LEN_LONG: begin
            working.carrier[c].cb_len_long <= written[19:0];
          end
        endcase
      end
    end
  end

  // applied set
  logic apply;

  assign apply = write_enable & select_ctrl & written[0];

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      applied_cfg <= SLOT_RESET;
    end

    if (apply) begin
      applied_cfg <= working;
    end
  end

  always_ff @(posedge apb_clk) begin
    apply_start <= apply;
  end

  // applied set valid
  // The core reloads the applied set after its own reset only once software has
  // applied one, so that defaults never reach it unasked.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      applied_valid <= 1'b0;
    end else if (apply) begin
      applied_valid <= 1'b1;
    end
  end

endmodule
