module ulrx_channel_in
  import ulrx_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            s_ch_tvalid,
  output logic            s_ch_tready,
  input  logic [255:0]    s_ch_tdata,
  input  logic [12:0]     s_ch_tuser,
  input  logic            s_ch_tlast,

  input  slot_cfg_t       cfg,
  input  logic            cfg_valid,
  input  logic            apb_reset,

  output logic            engine_valid,
  input  logic            engine_ready,
  output logic [255:0]    engine_data,
  output logic [9:0]      engine_tag,
  input  logic            engine_done,
  input  logic            engine_done_half,

  input  logic            iq_done,
  input  logic            iq_done_half,
  input  logic            iq_empty,
  input  logic            slot_finished,
  input  logic            slot_finished_half,

  output logic [1:0]      half_held,
  output logic [1:0]      half_complete,
  output logic [1:0]      half_iq_done,
  output logic [1:0][2:0] half_slot,
  output logic            oldest_half,
  output slot_cfg_t [1:0] half_cfg
);

  // input buffer of two beats
  logic [255:0]      buffer_data [2];
  logic [12:0]       buffer_user [2];
  logic              buffer_last [2];
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              accept;
  logic              pop;

  logic [255:0]      head_data;
  logic [12:0]       head_user;
  logic              head_last;

  logic              ch_ready;

  // ready falls with the synchronized reset, a cycle before the edge that clears the beats behind it
  assign s_ch_tready = ch_ready && !rst;
  assign accept = s_ch_tvalid && s_ch_tready;
  assign count_next = count + (accept ? 2'd1 : 2'd0) - (pop ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ch_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      ch_ready <= cfg_valid && count_next != 2'd2;
    end
  end

  ulrx_gated_register #(
    .WIDTH (270)
  ) u_entry0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (accept && !write_pointer),
    .d       ({s_ch_tlast, s_ch_tuser, s_ch_tdata}),
    .q       ({buffer_last[0], buffer_user[0], buffer_data[0]})
  );

  ulrx_gated_register #(
    .WIDTH (270)
  ) u_entry1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (accept && write_pointer),
    .d       ({s_ch_tlast, s_ch_tuser, s_ch_tdata}),
    .q       ({buffer_last[1], buffer_user[1], buffer_data[1]})
  );

  assign head_data = buffer_data[read_pointer];
  assign head_user = buffer_user[read_pointer];
  assign head_last = buffer_last[read_pointer];

  // start after a reset
  // A core reset alone leaves the channel stream inside a slot, so beats are dropped up to
  // the end of that slot. When the APB domain was reset as well, the streams are taken to
  // start afresh at a slot boundary.
  typedef enum logic [1:0] {
    WAIT_CONFIG,
    DISCARD,
    RUN
  } mode_t;

  mode_t mode;
  logic  reset_together;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_together <= apb_reset;
    end else if (!cfg_valid) begin
      reset_together <= reset_together || apb_reset;
    end
  end

  logic discard_end;

  assign discard_end = mode == DISCARD && count != 2'd0 && head_last && head_user[12];

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= WAIT_CONFIG;
    end else begin
      if (mode == WAIT_CONFIG && cfg_valid) begin
        mode <= reset_together ? RUN : DISCARD;
      end else if (discard_end) begin
        mode <= RUN;
      end
    end
  end

  // slot framing by the half's own configuration
  logic       in_slot;
  logic       slot_half;
  logic [1:0] carrier;
  logic [6:0] bundle;
  logic [6:0] bundle_offset;
  logic [3:0] beat;
  logic       start_slot;
  logic       start_half;

  slot_cfg_t  framing_cfg;
  logic [2:0] enables;
  logic [1:0] first_carrier;
  logic [1:0] next_carrier;
  logic       carrier_last;
  logic       bundle_last;
  logic       beat_last;

  assign start_half = head_user[0];
  assign start_slot = mode == RUN && !in_slot && count != 2'd0 && !half_held[start_half];

  assign framing_cfg = half_cfg[slot_half];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      enables[c] = framing_cfg.carrier[c].enable;
    end
  end

  assign first_carrier = first_enabled(cfg);

  always_comb begin
    next_carrier = carrier;
    carrier_last = 1'b1;
    if (carrier == 2'd0 && enables[1]) begin
      next_carrier = 2'd1;
      carrier_last = 1'b0;
    end else if (carrier != 2'd2 && enables[2]) begin
      next_carrier = 2'd2;
      carrier_last = 1'b0;
    end
  end

  assign bundle_last = 7'(bundle_offset + 7'd1) >= carrier_settings(framing_cfg, carrier).bundle_count;
  assign beat_last = beat == 4'd8;

  assign engine_valid = mode == RUN && in_slot && count != 2'd0;
  assign engine_data = head_data;
  assign engine_tag = {slot_half, carrier, bundle};

  logic beat_sent;
  logic slot_sent;

  assign beat_sent = engine_valid && engine_ready;
  assign slot_sent = beat_sent && beat_last && bundle_last && carrier_last;
  assign pop = beat_sent || (mode == DISCARD && count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_slot <= 1'b0;
    end else if (start_slot) begin
      in_slot <= 1'b1;
    end else if (slot_sent) begin
      in_slot <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_slot) begin
      slot_half <= start_half;
      carrier <= first_carrier;
      bundle <= carrier_settings(cfg, first_carrier).bundle_first;
      bundle_offset <= '0;
      beat <= '0;
    end else if (beat_sent) begin
      if (!beat_last) begin
        beat <= beat + 4'd1;
      end else begin
        beat <= '0;
        if (!bundle_last) begin
          bundle <= bundle + 7'd1;
          bundle_offset <= bundle_offset + 7'd1;
        end else begin
          carrier <= next_carrier;
          bundle <= carrier_settings(framing_cfg, next_carrier).bundle_first;
          bundle_offset <= '0;
        end
      end
    end
  end

  // bundles of each half inside the engine
  logic [1:0] in_engine;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_engine <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (beat_sent && beat_last && slot_half == 1'(h)) begin
          in_engine[h] <= 1'b1;
        end else if (engine_done && engine_done_half == 1'(h)) begin
          in_engine[h] <= 1'b0;
        end
      end
    end
  end

  // half states
  logic [1:0] last_sent;
  logic [1:0] release_half;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      release_half[h] = (slot_finished && slot_finished_half == 1'(h))
                     || (iq_done && iq_empty && iq_done_half == 1'(h));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_held <= '0;
      half_complete <= '0;
      half_iq_done <= '0;
      last_sent <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (release_half[h]) begin
          half_held[h] <= 1'b0;
          half_complete[h] <= 1'b0;
          half_iq_done[h] <= 1'b0;
          last_sent[h] <= 1'b0;
        end else begin
          if (start_slot && start_half == 1'(h)) begin
            half_held[h] <= 1'b1;
          end
          if (slot_sent && slot_half == 1'(h)) begin
            last_sent[h] <= 1'b1;
          end
          if (last_sent[h] && !in_engine[h]) begin
            half_complete[h] <= 1'b1;
          end
          if (iq_done && iq_done_half == 1'(h)) begin
            half_iq_done[h] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (start_slot && start_half == 1'(h)) begin
        half_cfg[h] <= cfg;
        half_slot[h] <= head_user[2:0];
      end
    end
  end

  // the half that was taken first
  logic [1:0] held_next;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      held_next[h] = !release_half[h] && (half_held[h] || (start_slot && start_half == 1'(h)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_half <= 1'b0;
    end else begin
      case (held_next)
        2'b01: oldest_half <= 1'b0;
        2'b10: oldest_half <= 1'b1;
        2'b11: oldest_half <= start_slot ? !start_half : oldest_half;
        default: oldest_half <= oldest_half;
      endcase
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

endmodule
