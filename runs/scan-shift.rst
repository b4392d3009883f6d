Scan shift simulation
=====================

The shift simulation of the layout netlist (``make scan-shift``) first measured
chain 0 at 615 flops against the 1,260 that the chain trace found. The cause
was the simulator and not the chains: the kit's scan flop keeps its state in a
sequential UDP, which Verilator compiles into blocking updates, and it groups
every flop on one clock trigger into one block. A flop later in the block then
takes its neighbour's new value, and a marker crosses several flops on one
edge. The APB chain, whose 485 flops sit on ``apb_pclk`` with no clock gate,
measured 249, so the clock gates were not the cause.

The bench now maps SDFHx1 to a flop of its own with the same function and a
non-blocking update, ties ``scan_en`` high as a constant so that the simulator
drops the functional logic, and fails when the trace finds a broken chain or a
scan flop on no chain or on two.

================================== ======================== =====================
Netlist                            Result                   Time
================================== ======================== =====================
placed, kit flop model             chains of 614 to 654     (not finished)
placed, delay on QN                16 chains pass           46 min
placed, own flop model             16 chains pass           2 min 22 s
routed, run route-7                16 chains pass           2 min 37 s
routed, one CLK pin tied low       fails: chain 3, marker   about 3 min
                                   never seen at scan_out
================================== ======================== =====================

On route-7 the chains are 6 of 1,261 flops (inverting), 9 of 1,260
(non-inverting) and the APB chain of 485 (inverting), 19,391 flops in all.
``make scan-shift-bad`` builds the faulty copies (``SCAN_BREAK`` = ``si``,
``swap``, ``se`` or ``clk``). On the placed netlist each of the four failed the
shift, and the ``se`` and ``clk`` faults leave the trace whole, so only the
shift finds them.

Not covered: the shift runs in two states, so an unknown value on
``scan_out`` is not seen, and capture is not simulated.
