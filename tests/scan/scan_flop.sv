`timescale 1ns/1ps

// SDFHx1 for the shift, QN taking ~(SE ? SI : D) at the rising edge. The kit's model keeps its state
// in a sequential UDP, which Verilator turns into blocking updates, so a marker ran through several flops
// on one edge (614 to 654 flops measured on chains of 1,260). Here the update is non-blocking.
module scan_flop (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);

endmodule
