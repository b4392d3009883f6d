module ulrx_eq_control
  import ulrx_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         bundle_valid,
  input  bundle_desc_t bundle_desc,
  input  logic [1:0]   bundle_slot,
  output logic         bundle_take,
  output logic         bundle_release,

  output logic         bank_read_valid,
  output logic [6:0]   bank_read_addr,
  output logic         weight_read_valid,
  output logic [10:0]  weight_read_row,
  output logic         sinr_read_valid,
  output logic [8:0]   sinr_read_addr,

  input  logic         weight_write_valid,
  input  logic [2:0]   weight_write_pair,
  input  logic         sinr_write_valid,
  input  logic         sinr_write_half,

  input  logic         llr_beat_sent,
  output logic         credit_wait,

  output logic         active,
  output eq_sideband_t sideband_c2,
  output logic         sideband_early_valid,
  output eq_sideband_t sideband_early,
  output logic         sideband_llr_valid,
  output eq_sideband_t sideband_llr,
  output logic [5:0]   stamp_llr,
  output logic [5:0]   cycle_stamp
);

  localparam int DEPTH = 10;
  localparam int SPACE = 8 * LLR_FIFO_DEPTH;

  // current bundle
  logic         have_bundle;
  bundle_desc_t current;
  logic [1:0]   current_slot;
  logic [5:0]   re;
  logic [1:0]   layer;
  logic [6:0]   space;

  logic [3:0]   llr_count;
  logic [5:0]   last_re;
  logic         layer_last;
  logic         re_last;
  logic         conflict;
  logic         issue;
  logic         bundle_end;

  assign llr_count = {current.modulation, 1'b0} + 4'd2;
  assign last_re = current.single_prb ? 6'd11 : 6'd47;
  assign layer_last = layer == current.layers_m1;
  assign re_last = re == last_re;

  // A weight or SINR write that the store performs next cycle on the macro of this read
  // takes the cycle, so the read waits one cycle.
  assign conflict = (weight_write_valid && weight_write_pair == current.weight_row[10:8])
                 || (sinr_write_valid && sinr_write_half == current.half);

  assign issue = have_bundle && space >= 7'(llr_count) && !conflict;
  assign credit_wait = have_bundle && space < 7'(llr_count) && !conflict;
  assign bundle_end = issue && layer_last && re_last;
  assign bundle_take = bundle_valid && (!have_bundle || bundle_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      have_bundle <= 1'b0;
    end else if (bundle_take) begin
      have_bundle <= 1'b1;
    end else if (bundle_end) begin
      have_bundle <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bundle_take) begin
      current <= bundle_desc;
      current_slot <= bundle_slot;
      re <= '0;
      layer <= '0;
    end else if (issue) begin
      if (layer_last) begin
        layer <= '0;
        re <= re + 6'd1;
      end else begin
        layer <= layer + 2'd1;
      end
    end
  end

  // output credits in llrs
  always_ff @(posedge clk) begin
    if (rst) begin
      space <= 7'(SPACE);
    end else begin
      space <= space - (issue ? 7'(llr_count) : 7'd0) + (llr_beat_sent ? 7'd8 : 7'd0);
    end
  end

  // reads
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read_valid <= 1'b0;
      weight_read_valid <= 1'b0;
      sinr_read_valid <= 1'b0;
      bundle_release <= 1'b0;
    end else begin
      bank_read_valid <= issue && layer == 2'd0;
      weight_read_valid <= issue;
      sinr_read_valid <= issue;
      bundle_release <= bundle_end;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_addr <= {current_slot, re[5:1]};
    weight_read_row <= {current.weight_row[10:2], layer};
    sinr_read_addr <= {current.half, current.sinr_word};
  end

  // sideband pipeline
  logic         stage_valid [DEPTH+1];
  eq_sideband_t stage [DEPTH+1];
  logic [5:0]   stamp [DEPTH+1];
  eq_sideband_t issued;

  always_comb begin
    issued.carrier = current.carrier;
    issued.symbol = current.symbol;
    issued.slot = current.slot;
    issued.half = current.half;
    issued.modulation = current.modulation;
    issued.layer = layer;
    issued.re_odd = re[0];
    issued.re_first = layer == 2'd0;
    issued.slot_first = current.slot_first && re == 6'd0 && layer == 2'd0;
    issued.symbol_last = current.symbol_last && re_last && layer_last;
    issued.slot_last = current.slot_last && re_last && layer_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s <= DEPTH; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issue;
      for (int s = 1; s <= DEPTH; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[0] <= issued;
    for (int s = 1; s <= DEPTH; s++) begin
      stage[s] <= stage[s-1];
    end
  end

  assign sideband_c2 = stage[2];
  assign sideband_early_valid = stage_valid[DEPTH-1];
  assign sideband_early = stage[DEPTH-1];
  assign sideband_llr_valid = stage_valid[DEPTH];
  assign sideband_llr = stage[DEPTH];

  // lanes, combiner and demapper run while a layer cycle is between stage 2 and the llrs
  always_comb begin
    active = 1'b0;
    for (int s = 2; s < DEPTH; s++) begin
      active = active | stage_valid[s];
    end
  end

  // read times for the latency check in the output
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_stamp <= '0;
    end else begin
      cycle_stamp <= cycle_stamp + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    stamp[0] <= cycle_stamp + 6'd1;
    for (int s = 1; s <= DEPTH; s++) begin
      stamp[s] <= stamp[s-1];
    end
  end

  assign stamp_llr = stamp[DEPTH];

  // only eight lanes are built
  if (NUM_LANES != 8) begin : g_lanes_unsupported
    initial begin
      assert (NUM_LANES == 8) else $error("ulrx_eq_control supports NUM_LANES = 8 only");
    end
  end

endmodule
