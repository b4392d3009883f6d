// Weight-store half ownership monitor for the ECO 3 bench runs of the project
// (make eco3-bench, eco3-bench-eco1-rtl and eco3-bench-weak).
//
// The sign-off bench drives and reads the block's ports only. This monitor is
// bound into the design instead and reads its internal signals, so it is built
// only into the project's own runs of the bench and never into the sign-off
// bench.
//
// Every slot that the channel input starts takes a serial number, and each
// bundle in the weight engine carries that of its slot. A weight row must land
// in the half that its slot holds. A slot without carrier holds none, so its
// rows may land in a free half or in one that a newer slot holds, because the
// engine writes them before any row of that slot. The store writes a row two
// edges after the engine gives it. The equalizer reads only a half that a slot
// with carriers holds. A fault prints "BENCH FAIL <run>: weight row ..." and
// ends the run; the counts are printed at the end of every run.
module ulrx_half_monitor (
  input logic        clk,
  input logic        rst,
  input logic        write_pending,
  input logic [10:0] write_row_held,
  input logic        w_valid,
  input logic        read_valid,
  input logic [10:0] read_row,
  input logic        accept,
  input logic [3:0]  beat,
  input logic [1:0]  half_held,
  input logic        start_slot,
  input logic        start_half,
  input logic [2:0]  slot_number,
  input logic [2:0]  carrier_enable
);
  string test_name;
  int slot_serial = -1;
  int framed_serial = -1;
  int engine_serial = -1;
  int start_serial [2] = '{-1, -1};
  int half_owner [2] = '{-1, -1};
  bit serial_empty [int];
  int serial_number [int];
  int row_serials [$];
  int rows_checked = 0;
  int rows_shared = 0;
  int rows_read = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (at %.3f ns, half monitor)", test_name, message, $realtime);
    $error("%s", message);
    $finish;
  endtask

  function automatic string describe_serial(input int serial);
    if (serial < 0)
      return "no slot";
    return $sformatf("slot start %0d (slot number %0d, %s)", serial, serial_number[serial],
                     serial_empty[serial] ? "no carrier" : "with carriers");
  endfunction

  task automatic check_row(input int serial, input logic [10:0] row);
    int half;
    int owner;
    half = (row >= 11'd896) ? 1 : 0;
    owner = half_owner[half];
    rows_checked++;
    if (owner == serial && serial >= 0)
      return;
    if (serial >= 0 && serial_empty[serial] && (owner < 0 || owner > serial)) begin
      if (owner >= 0)
        rows_shared++;
      return;
    end
    fail($sformatf("weight row %0d of %s lands in half %0d, held by %s", row, describe_serial(serial), half,
                   describe_serial(owner)));
  endtask

  always @(posedge clk) begin
    if (rst) begin
      framed_serial = -1;
      engine_serial = -1;
      start_serial = '{-1, -1};
      half_owner = '{-1, -1};
      row_serials.delete();
    end else begin
      if (write_pending) begin
        if (row_serials.size() == 0)
          fail($sformatf("monitor error, weight row %0d written with no row given by the engine", write_row_held));
        check_row(row_serials.pop_front(), write_row_held);
      end
      if (w_valid)
        row_serials.push_back(engine_serial);
      if (read_valid) begin
        int half;
        half = (read_row >= 11'd896) ? 1 : 0;
        rows_read++;
        if (half_owner[half] < 0 || serial_empty[half_owner[half]])
          fail($sformatf("weight row %0d read from half %0d, held by %s", read_row, half,
                         describe_serial(half_owner[half])));
      end
      if (accept && beat == 4'd0)
        engine_serial = framed_serial;
      for (int h = 0; h < 2; h++)
        if (!half_held[h])
          half_owner[h] = -1;
        else if (half_owner[h] < 0)
          half_owner[h] = start_serial[h];
      if (start_slot) begin
        slot_serial++;
        framed_serial = slot_serial;
        start_serial[start_half] = slot_serial;
        serial_number[slot_serial] = int'(slot_number);
        serial_empty[slot_serial] = (carrier_enable == 3'b000);
      end
    end
  end

  // The bench's runner ignores lines that begin with "- ", so this count does
  // not displace the run's last line.
  final
    $display("- half monitor: weight rows checked against the half their slot holds: %0d written, %0d of them by slots without carrier in a half a newer slot holds, %0d read",
             rows_checked, rows_shared, rows_read);
endmodule

bind ulrx ulrx_half_monitor u_half_monitor (
  .clk            (clk),
  .rst            (u_channel_in.rst),
  .write_pending  (u_weight_store.write_pending),
  .write_row_held (u_weight_store.write_row_held),
  .w_valid        (u_weight_engine.w_valid),
  .read_valid     (u_weight_store.read_valid),
  .read_row       (u_weight_store.read_row),
  .accept         (u_weight_engine.accept),
  .beat           (u_weight_engine.beat),
  .half_held      (u_channel_in.half_held),
  .start_slot     (u_channel_in.start_slot),
  .start_half     (u_channel_in.start_half),
  .slot_number    (u_channel_in.head_user[2:0]),
  .carrier_enable ({u_channel_in.cfg.carrier[2].enable, u_channel_in.cfg.carrier[1].enable,
                    u_channel_in.cfg.carrier[0].enable})
);
