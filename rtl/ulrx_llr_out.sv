module ulrx_llr_out
  import ulrx_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            llr_valid_early,
  input  eq_sideband_t    sideband_early,
  input  logic            llr_valid,
  input  eq_sideband_t    sideband,
  input  logic [7:0][7:0] llr,
  input  logic [5:0]      stamp,
  input  logic [5:0]      cycle_stamp,
  input  slot_cfg_t [1:0] half_cfg,

  output logic            m_llr_tvalid,
  input  logic            m_llr_tready,
  output logic [63:0]     m_llr_tdata,
  output logic [7:0]      m_llr_tkeep,
  output logic [12:0]     m_llr_tuser,
  output logic            m_llr_tlast,

  input  logic            credit_wait,
  output logic            beat_sent,
  output logic            slot_finished,
  output logic            slot_finished_half
);

  // packing by pairs of llrs
  logic [2:0][15:0] residue;
  logic [1:0]       residue_pairs;
  logic             residue_first;
  logic [5:0]       residue_stamp;
  logic             restart_pending;

  logic [2:0]       pairs;
  logic [2:0]       total_pairs;
  logic             emit;
  logic [6:0][15:0] window;

  assign pairs = 3'(sideband.modulation) + 3'd1;
  assign total_pairs = 3'(residue_pairs) + pairs;

  // whether the next layer cycle completes a beat, known a cycle ahead
  logic [1:0] residue_pairs_next;
  logic [2:0] pairs_early;

  assign pairs_early = 3'(sideband_early.modulation) + 3'd1;

  always_comb begin
    if (!llr_valid) begin
      residue_pairs_next = residue_pairs;
    end else if (emit) begin
      residue_pairs_next = 2'(total_pairs - 3'd4);
    end else begin
      residue_pairs_next = 2'(total_pairs);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit <= 1'b0;
    end else begin
      emit <= llr_valid_early && 3'(residue_pairs_next) + pairs_early >= 3'd4;
    end
  end

  always_comb begin
    logic [1:0] pair;
    for (int i = 0; i < 7; i++) begin
      pair = 2'(i - int'(residue_pairs));
      if (i < int'(residue_pairs)) begin
        window[i] = residue[i];
      end else if (i - int'(residue_pairs) < 4) begin
        window[i] = {llr[2*pair+1], llr[2*pair]};
      end else begin
        window[i] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      residue_pairs <= '0;
      restart_pending <= 1'b0;
      residue_first <= 1'b0;
    end else if (llr_valid) begin
      residue_pairs <= residue_pairs_next;
      if (emit) begin
        restart_pending <= 1'b0;
        residue_first <= 1'b0;
      end else begin
        restart_pending <= restart_pending || sideband.slot_first;
        residue_first <= residue_first || sideband.re_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (llr_valid) begin
      if (emit) begin
        residue <= window[6:4];
      end else begin
        residue <= window[2:0];
      end
      if (!residue_first) begin
        residue_stamp <= stamp;
      end
    end
  end

  // code-block starts, counted over each carrier's llrs in the slot
  carrier_cfg_t carrier_cfg;
  logic [24:0]  beat_index [3];
  logic [27:0]  next_start [3];
  logic [7:0]   block [3];
  logic [19:0]  next_length [3];
  logic         more [3];

  logic         restart;
  logic [24:0]  current_beat;
  logic [27:0]  current_start;
  logic [7:0]   current_block;
  logic [19:0]  current_length;
  logic         current_more;
  logic [7:0]   following_block;
  logic         block_start;

  // the carrier's code-block set is looked up a cycle ahead
  always_ff @(posedge clk) begin
    carrier_cfg <= carrier_settings(half_cfg[sideband_early.half], sideband_early.carrier);
  end
  // carrier 3 is never formed; its lookup reads zero
  logic [3:0][81:0] carrier_counts;

  always_comb begin
    carrier_counts = '0;
    for (int c = 0; c < 3; c++) begin
      carrier_counts[c] = {beat_index[c], next_start[c], block[c], next_length[c], more[c]};
    end
  end

  assign restart = restart_pending || sideband.slot_first;
  assign following_block = current_block + 8'd1;

  always_comb begin
    if (restart) begin
      current_beat = '0;
      current_start = '0;
      current_block = '0;
      current_length = carrier_cfg.cb_short != 8'd0 ? carrier_cfg.cb_len_short : carrier_cfg.cb_len_long;
      current_more = carrier_cfg.cb_count != 8'd0;
    end else begin
      {current_beat, current_start, current_block, current_length, current_more} = carrier_counts[sideband.carrier];
    end
  end

  assign block_start = current_more && current_start[27:3] == current_beat;

  always_ff @(posedge clk) begin
    if (emit) begin
      beat_index[sideband.carrier] <= current_beat + 25'd1;
      if (block_start) begin
        next_start[sideband.carrier] <= current_start + 28'(current_length);
        block[sideband.carrier] <= following_block;
        next_length[sideband.carrier] <= following_block < carrier_cfg.cb_short ? carrier_cfg.cb_len_short : carrier_cfg.cb_len_long;
        more[sideband.carrier] <= following_block < carrier_cfg.cb_count;
      end else begin
        next_start[sideband.carrier] <= current_start;
        block[sideband.carrier] <= current_block;
        next_length[sideband.carrier] <= current_length;
        more[sideband.carrier] <= current_more;
      end
    end
  end

  // beat
  typedef struct packed {
    logic [63:0] data;
    logic [12:0] user;
    logic        last;
    logic        first;
    logic [5:0]  stamp;
  } beat_t;

  beat_t formed;

  always_comb begin
    formed.data = {window[3], window[2], window[1], window[0]};
    formed.user = {block_start ? current_start[2:0] : 3'd0, block_start, sideband.slot, sideband.symbol, sideband.carrier};
    formed.last = sideband.symbol_last;
    formed.first = residue_first || sideband.re_first;
    formed.stamp = residue_first ? residue_stamp : stamp;
  end

  // output register at the head of the fifo
  // The ports are driven straight from the head register. An empty head is filled from the
  // fifo, or straight from the packer when the fifo is empty.
  localparam int ENTRIES = LLR_FIFO_DEPTH - 1;

  beat_t      head;
  logic       head_valid;
  logic       head_last;
  beat_t      entry [ENTRIES];
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [3:0] count;
  logic       pop;
  logic       head_load;
  logic       into_fifo;

  // pointers past the last entry are never formed; they read zero
  beat_t [15:0] entry_read;

  always_comb begin
    entry_read = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_read[e] = entry[e];
    end
  end

  assign pop = head_valid && m_llr_tready;
  assign head_load = !head_valid || m_llr_tready;
  assign into_fifo = emit && !(head_load && count == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= count != 4'd0 || emit;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (count != 4'd0) begin
        head <= entry_read[read_pointer];
      end else begin
        head <= formed;
      end
    end
  end

  // tlast is a control output, so its copy of the head is reset and loaded only with a beat
  always_ff @(posedge clk) begin
    if (rst) begin
      head_last <= 1'b0;
    end else if (head_load && (count != 4'd0 || emit)) begin
      if (count != 4'd0) begin
        head_last <= entry_read[read_pointer].last;
      end else begin
        head_last <= formed.last;
      end
    end
  end

  // fifo pointers, with m_llr_tready only choosing between two results
  logic [3:0] read_pointer_step;
  logic [3:0] write_pointer_step;
  logic [3:0] count_hold;
  logic [3:0] count_load;
  logic [3:0] write_pointer_hold;
  logic [3:0] write_pointer_load;

  assign read_pointer_step = read_pointer == 4'(ENTRIES - 1) ? 4'd0 : read_pointer + 4'd1;
  assign write_pointer_step = write_pointer == 4'(ENTRIES - 1) ? 4'd0 : write_pointer + 4'd1;
  assign count_hold = count + (emit ? 4'd1 : 4'd0);
  assign count_load = count == 4'd0 ? 4'd0 : count - (emit ? 4'd0 : 4'd1);
  assign write_pointer_hold = emit ? write_pointer_step : write_pointer;
  assign write_pointer_load = emit && count != 4'd0 ? write_pointer_step : write_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else if (head_load) begin
      if (count != 4'd0) begin
        read_pointer <= read_pointer_step;
      end
      write_pointer <= write_pointer_load;
      count <= count_load;
    end else begin
      write_pointer <= write_pointer_hold;
      count <= count_hold;
    end
  end

  // Every formed beat is written at the write pointer, which moves only when the beat stays.
  // This keeps the late m_llr_tready off the enables of the entries.
  always_ff @(posedge clk) begin
    if (emit) begin
      entry[write_pointer] <= formed;
    end
  end

  // valid falls with the synchronized reset, a cycle before the edge that clears the fifo
  assign m_llr_tvalid = head_valid && !rst;
  assign m_llr_tdata = head.data;
  assign m_llr_tkeep = 8'hFF;
  assign m_llr_tuser = head.user;
  assign m_llr_tlast = head_last;

  // credits return a cycle after the beat leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_sent <= 1'b0;
    end else begin
      beat_sent <= pop;
    end
  end

  // slot release once its last beat is formed
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_finished <= 1'b0;
    end else begin
      slot_finished <= emit && sideband.slot_last;
    end
  end

  always_ff @(posedge clk) begin
    slot_finished_half <= sideband.half;
  end

  // latency from bank read to the beat with the RE's first llr
  // The check is made only where m_llr_tready stayed high from the read to the transfer.
  logic [5:0] ready_run;
  logic [5:0] latency;

  assign latency = cycle_stamp - head.stamp;

  always_ff @(posedge clk) begin
    if (rst || !m_llr_tready) begin
      ready_run <= '0;
    end else if (ready_run != 6'd63) begin
      ready_run <= ready_run + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && pop && head.first && ready_run >= latency) begin
      assert (latency <= 6'd15) else $error("RE latency of %0d cycles from bank read to output", latency);
    end
  end

  // read issue against the llr credit
  // With the fifo empty and m_llr_tready high for a whole round trip and two cycles more, every
  // beat in flight was issued within one round trip, which the credit covers, so the read issue
  // must not wait for it. Only the credit's depth can break this.
  logic [4:0] drained_run;

  always_ff @(posedge clk) begin
    if (rst || !m_llr_tready || count != 4'd0) begin
      drained_run <= '0;
    end else if (drained_run != 5'd31) begin
      drained_run <= drained_run + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && drained_run >= 5'(LLR_FIFO_DEPTH + 2)) begin
      assert (!credit_wait) else $error("read issue waits for llr credit with the fifo drained and m_llr_tready high");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(into_fifo && count == 4'(ENTRIES))) else $error("llr fifo overflow");
      assert (!(llr_valid && !emit && sideband.symbol_last)) else $error("carrier symbol ended inside a beat");
    end
  end

endmodule
