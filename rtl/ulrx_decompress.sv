module ulrx_decompress
  import ulrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             s_iq_tvalid,
  output logic             s_iq_tready,
  input  logic [255:0]     s_iq_tdata,
  input  logic [20:0]      s_iq_tuser,
  input  logic             s_iq_tlast,

  input  logic             cfg_valid,
  input  logic [1:0]       half_held,
  input  logic [1:0]       half_complete,
  input  logic [1:0]       half_iq_done,
  input  logic [1:0][2:0]  half_slot,
  input  logic             oldest_half,
  input  slot_cfg_t [1:0]  half_cfg,

  output logic             iq_done,
  output logic             iq_done_half,
  output logic             iq_empty,

  output logic [1:0]       write_valid,
  output logic [1:0][2:0]  write_bank,
  output logic [1:0][6:0]  write_addr,
  output logic [1:0][63:0] write_data,
  input  logic             write_ready,

  input  logic             fill_free,
  input  logic [1:0]       fill_slot,
  output logic             fill_claim,
  output bundle_desc_t     fill_desc,
  output logic             fill_done,
  output logic [1:0]       fill_done_slot
);

  typedef enum logic [1:0] {
    EMPTY,
    PENDING,
    WRITING
  } entry_state_t;

  // beat buffers, filled in turn
  entry_state_t [1:0] state;
  entry_state_t [1:0] state_next;
  logic [219:0]       raw [2];
  logic [2:0]         raw_slot [2];
  logic               fill_pointer;
  logic               fill_pointer_next;
  logic               decide_pointer;
  logic               accept;
  logic [1:0]         free_next;

  logic               iq_ready;

  // ready falls with the synchronized reset, a cycle before the edge that clears the beats behind it
  assign s_iq_tready = iq_ready && !rst;
  assign accept = s_iq_tvalid && s_iq_tready;
  assign fill_pointer_next = accept ? !fill_pointer : fill_pointer;

  ulrx_gated_register #(
    .WIDTH (223)
  ) u_beat0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (accept && !fill_pointer),
    .d       ({s_iq_tuser[2:0], s_iq_tdata[219:0]}),
    .q       ({raw_slot[0], raw[0]})
  );

  ulrx_gated_register #(
    .WIDTH (223)
  ) u_beat1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (accept && fill_pointer),
    .d       ({s_iq_tuser[2:0], s_iq_tdata[219:0]}),
    .q       ({raw_slot[1], raw[1]})
  );

  // beats are framed by count, so s_iq_tlast and most of s_iq_tuser are not read
  always_ff @(posedge clk) begin
    if (rst) begin
      iq_ready <= 1'b0;
      fill_pointer <= 1'b0;
    end else begin
      iq_ready <= cfg_valid && free_next[fill_pointer_next];
      fill_pointer <= fill_pointer_next;
    end
  end

  // older open half, where the next slot's IQ goes
  logic       target_valid;
  logic       target_half;

  always_comb begin
    if (half_held[oldest_half] && !half_iq_done[oldest_half]) begin
      target_valid = 1'b1;
      target_half = oldest_half;
    end else begin
      target_valid = half_held[!oldest_half] && !half_iq_done[!oldest_half];
      target_half = !oldest_half;
    end
  end

  // framing state
  logic       in_slot;
  logic       slot_half;
  logic [2:0] slot_number;
  logic [3:0] symbol;
  logic [1:0] carrier;
  logic [6:0] bundle;
  logic [6:0] bundle_offset;
  logic [1:0] prb;
  logic [2:0] antenna;
  logic [1:0] bundle_slot;

  // position of the beat being decided
  slot_cfg_t  beat_cfg;
  logic       beat_half;
  logic [2:0] beat_slot_number;
  logic [3:0] beat_symbol;
  logic [1:0] beat_carrier;
  logic [6:0] beat_bundle;
  logic [6:0] beat_offset;
  logic [1:0] beat_prb;
  logic [2:0] beat_antenna;

  always_comb begin
    if (in_slot) begin
      beat_half = slot_half;
      beat_cfg = half_cfg[slot_half];
      beat_slot_number = slot_number;
      beat_symbol = symbol;
      beat_carrier = carrier;
      beat_bundle = bundle;
      beat_offset = bundle_offset;
      beat_prb = prb;
      beat_antenna = antenna;
    end else begin
      beat_half = target_half;
      beat_cfg = half_cfg[target_half];
      beat_slot_number = half_slot[target_half];
      beat_symbol = '0;
      beat_carrier = first_enabled(half_cfg[target_half]);
      beat_bundle = carrier_settings(half_cfg[target_half], beat_carrier).bundle_first;
      beat_offset = '0;
      beat_prb = '0;
      beat_antenna = '0;
    end
  end

  logic [2:0] enables;
  logic       any_enabled;
  logic [1:0] next_carrier;
  logic [1:0] restart_carrier;
  logic       carrier_last;
  logic       single_prb;
  logic       prb_last;
  logic       bundle_first_beat;
  logic       bundle_last;
  logic       bundle_end;
  logic       symbol_last;
  logic       slot_end;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      enables[c] = beat_cfg.carrier[c].enable;
    end
  end

  assign any_enabled = |enables;
  assign restart_carrier = first_enabled(beat_cfg);

  always_comb begin
    next_carrier = beat_carrier;
    carrier_last = 1'b1;
    if (beat_carrier == 2'd0 && enables[1]) begin
      next_carrier = 2'd1;
      carrier_last = 1'b0;
    end else if (beat_carrier != 2'd2 && enables[2]) begin
      next_carrier = 2'd2;
      carrier_last = 1'b0;
    end
  end

  // bundle 68 holds PRB 272 alone
  assign single_prb = beat_bundle == 7'd68;
  assign prb_last = single_prb || beat_prb == 2'd3;
  assign bundle_first_beat = beat_prb == 2'd0 && beat_antenna == 3'd0;
  assign bundle_end = prb_last && beat_antenna == 3'd7;
  assign bundle_last = 7'(beat_offset + 7'd1) >= carrier_settings(beat_cfg, beat_carrier).bundle_count;
  assign symbol_last = beat_symbol == beat_cfg.symbols - 4'd1;
  assign slot_end = bundle_end && bundle_last && carrier_last && symbol_last;

  // decision on the oldest undecided beat
  // A beat of the older open half's slot is taken once its weights are complete, a beat of
  // any other slot is discarded, and with no open half the beat waits.
  logic [2:0] beat_number;
  logic       decide;
  logic       take_beat;
  logic       discard;
  logic       skip_empty;
  logic       slot_closing;

  assign decide = state[decide_pointer] == PENDING;
  assign beat_number = raw_slot[decide_pointer];

  always_comb begin
    take_beat = 1'b0;
    discard = 1'b0;
    skip_empty = 1'b0;
    if (in_slot) begin
      if (beat_number == slot_number) begin
        take_beat = decide && (fill_free || !bundle_first_beat);
      end else begin
        discard = decide;
      end
    end else if (target_valid && !slot_closing) begin
      if (half_complete[target_half] && !any_enabled) begin
        skip_empty = 1'b1;
      end else if (beat_number == half_slot[target_half]) begin
        take_beat = decide && half_complete[target_half] && fill_free;
      end else begin
        discard = decide;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_pointer <= 1'b0;
    end else if (take_beat || discard) begin
      decide_pointer <= !decide_pointer;
    end
  end

  // framing advance
  always_ff @(posedge clk) begin
    if (rst) begin
      in_slot <= 1'b0;
    end else if (take_beat) begin
      in_slot <= !slot_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      slot_half <= beat_half;
      slot_number <= beat_slot_number;
      if (beat_antenna != 3'd7) begin
        antenna <= beat_antenna + 3'd1;
        prb <= beat_prb;
        bundle <= beat_bundle;
        bundle_offset <= beat_offset;
        carrier <= beat_carrier;
        symbol <= beat_symbol;
      end else if (!prb_last) begin
        antenna <= '0;
        prb <= beat_prb + 2'd1;
        bundle <= beat_bundle;
        bundle_offset <= beat_offset;
        carrier <= beat_carrier;
        symbol <= beat_symbol;
      end else if (!bundle_last) begin
        antenna <= '0;
        prb <= '0;
        bundle <= beat_bundle + 7'd1;
        bundle_offset <= beat_offset + 7'd1;
        carrier <= beat_carrier;
        symbol <= beat_symbol;
      end else if (!carrier_last) begin
        antenna <= '0;
        prb <= '0;
        bundle <= carrier_settings(beat_cfg, next_carrier).bundle_first;
        bundle_offset <= '0;
        carrier <= next_carrier;
        symbol <= beat_symbol;
      end else begin
        antenna <= '0;
        prb <= '0;
        bundle <= carrier_settings(beat_cfg, restart_carrier).bundle_first;
        bundle_offset <= '0;
        carrier <= restart_carrier;
        symbol <= beat_symbol + 4'd1;
      end
      if (bundle_first_beat) begin
        bundle_slot <= fill_slot;
      end
    end
  end

  // bundle descriptor, claimed with the bundle's first beat
  logic [7:0] sinr_word;

  assign fill_claim = take_beat && bundle_first_beat;
  assign sinr_word = carrier_base(beat_carrier) + 8'(beat_bundle);

  always_comb begin
    fill_desc.carrier = beat_carrier;
    fill_desc.symbol = beat_symbol;
    fill_desc.slot = beat_slot_number;
    fill_desc.half = beat_half;
    fill_desc.single_prb = single_prb;
    fill_desc.modulation = carrier_settings(beat_cfg, beat_carrier).modulation;
    fill_desc.layers_m1 = carrier_settings(beat_cfg, beat_carrier).layers_m1;
    fill_desc.weight_row = (beat_half ? 11'(ROWS_PER_HALF) : 11'd0) + {1'b0, sinr_word, 2'b00};
    fill_desc.sinr_word = sinr_word;
    fill_desc.slot_first = beat_symbol == 4'd0 && beat_offset == 7'd0;
    fill_desc.symbol_last = bundle_last;
    fill_desc.slot_last = bundle_last && carrier_last && symbol_last;
  end

  // slot done, or skipped when it has no carrier
  // The half states take a cycle to show a finished slot, so no new slot starts in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      iq_done <= 1'b0;
      iq_empty <= 1'b0;
      slot_closing <= 1'b0;
    end else begin
      slot_closing <= (take_beat && slot_end) || skip_empty;
      iq_done <= (take_beat && slot_end) || skip_empty;
      iq_empty <= skip_empty;
    end
  end

  always_ff @(posedge clk) begin
    iq_done_half <= beat_half;
  end

  // where each buffered beat goes
  logic [1:0][2:0] entry_bank;
  logic [1:0][1:0] entry_bundle_slot;
  logic [1:0][1:0] entry_prb;
  logic [1:0][2:0] entry_word;
  logic [1:0]      entry_bundle_end;

  always_ff @(posedge clk) begin
    if (take_beat) begin
      entry_bank[decide_pointer] <= beat_antenna;
      entry_bundle_slot[decide_pointer] <= bundle_first_beat ? fill_slot : bundle_slot;
      entry_prb[decide_pointer] <= beat_prb;
      entry_bundle_end[decide_pointer] <= bundle_end;
    end
  end

  // write stage, two banks at once
  logic [1:0] write_load;
  logic [1:0] write_move;
  logic       write_push [2];
  logic [6:0] write_addr_next [2];
  logic [2:0] write_bank_held [2];
  logic [6:0] write_addr_held [2];
  logic [63:0] write_data_held [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      write_move[e] = write_valid[e] && write_ready;
      write_load[e] = state[e] == WRITING && (!write_valid[e] || write_ready);
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      state_next[e] = state[e];
      if (accept && fill_pointer == 1'(e)) begin
        state_next[e] = PENDING;
      end else if ((take_beat || discard) && decide_pointer == 1'(e)) begin
        state_next[e] = take_beat ? WRITING : EMPTY;
      end else if (write_load[e] && entry_word[e] == 3'd5) begin
        state_next[e] = EMPTY;
      end
    end
  end

  // A buffer counts as free next cycle only by the states that need no decision, so that
  // s_iq_tready stays off the slot rules. A discarded beat costs one cycle of ready.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      free_next[e] = (state[e] == EMPTY && !(accept && fill_pointer == 1'(e)))
                  || (state[e] == WRITING && write_load[e] && entry_word[e] == 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= {EMPTY, EMPTY};
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (take_beat && decide_pointer == 1'(e)) begin
        entry_word[e] <= '0;
      end else if (write_load[e]) begin
        entry_word[e] <= entry_word[e] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (write_load[e]) begin
          write_valid[e] <= 1'b1;
        end else if (write_move[e]) begin
          write_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      write_addr_next[e] = {entry_bundle_slot[e], 5'(entry_prb[e] * 3'd6 + 5'(entry_word[e]))};
    end
  end

  ulrx_gated_register #(
    .WIDTH (75)
  ) u_write0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (write_load[0]),
    .d       ({entry_bundle_end[0] && entry_word[0] == 3'd5, entry_bank[0], write_addr_next[0], expand_word(raw[0], entry_word[0])}),
    .q       ({write_push[0], write_bank_held[0], write_addr_held[0], write_data_held[0]})
  );

  ulrx_gated_register #(
    .WIDTH (75)
  ) u_write1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (write_load[1]),
    .d       ({entry_bundle_end[1] && entry_word[1] == 3'd5, entry_bank[1], write_addr_next[1], expand_word(raw[1], entry_word[1])}),
    .q       ({write_push[1], write_bank_held[1], write_addr_held[1], write_data_held[1]})
  );

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      write_bank[e] = write_bank_held[e];
      write_addr[e] = write_addr_held[e];
      write_data[e] = write_data_held[e];
    end
  end

  // bundle ready once the last word of its last beat is written
  always_comb begin
    fill_done = 1'b0;
    fill_done_slot = write_addr[0][6:5];
    for (int e = 0; e < 2; e++) begin
      if (write_move[e] && write_push[e]) begin
        fill_done = 1'b1;
        fill_done_slot = write_addr[e][6:5];
      end
    end
  end

  function automatic logic [1:0] first_enabled(input slot_cfg_t config_set);
    if (config_set.carrier[0].enable) begin
      return 2'd0;
    end
    if (config_set.carrier[1].enable) begin
      return 2'd1;
    end
    if (config_set.carrier[2].enable) begin
      return 2'd2;
    end
    return 2'd0;
  endfunction

  function automatic logic [7:0] carrier_base(input logic [1:0] index);
    case (index)
      2'd1: return 8'd69;
      2'd2: return 8'd138;
      default: return 8'd0;
    endcase
  endfunction

  function automatic logic [15:0] expand(input logic [8:0] mantissa, input logic [3:0] exponent);
    logic signed [23:0] shifted;
    shifted = 24'(signed'(mantissa)) <<< exponent;
    if (shifted > 24'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -24'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // words 6 and 7 lie past the six mantissa words and read as zero
  function automatic logic [63:0] expand_word(input logic [219:0] beat, input logic [2:0] word);
    logic [3:0]   exponent;
    logic [287:0] words;
    logic [35:0]  pair;
    exponent = beat[219:216];
    words = {72'd0, beat[215:0]};
    pair = words[36*word +: 36];
    return {expand(pair[35:27], exponent), expand(pair[26:18], exponent),
            expand(pair[17:9], exponent), expand(pair[8:0], exponent)};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_move[0] && write_push[0] && write_move[1] && write_push[1]))
        else $error("two bundles completed in one cycle");
    end
  end

endmodule
