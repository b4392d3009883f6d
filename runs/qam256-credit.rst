Full-rate 256QAM run and the LLR credit
=======================================

The bench run ``qam256`` holds the LLR output at its full rate. Its case has
three back-to-back slots with all three carriers at 256QAM and 4 layers, 3
bundles a carrier and 10 symbols, and ``m_llr_tready`` stays high. At this
setting one layer cycle of the equalizer fills a whole LLR beat and every RE is
four beats, so the output keeps pace only if the read issue never waits for
credit. The bench checks all 51,840 LLR beats against the model and measures
the rate over the same steady window as the workload run, from the first LLR
beat of slot 1 to the end of the cycle of the last beat of slot 2. The run fails
if that window is longer than 4 cycles an RE (350.1 M RE/s at 0.714 ns), which
leaves no cycle of the window without a beat. The design assertion in
``ulrx_llr_out`` checks the credit itself in every run.

The run was made on the RTL of commit e12af2f with ``LLR_FIFO_DEPTH`` raised to
14 and the credit assertion added (the commit of this record), and on a copy of
that RTL with the depth set back to 13. On the copy, Verilator stops at the first firing of the assertion, in
slot 0:

.. code-block:: text

   [3591000] %Error: ulrx_llr_out.sv:363: Assertion failed in ulrx_tb.dut.u_llr_out: read issue waits for llr credit with the fifo drained and m_llr_tready high
   %Error: rtl/ulrx_llr_out.sv:363: Verilog $stop

The four-state simulator goes on after a failed assertion, so it ran the copy
to the end. The assertion fired 3,987 times, once every 14 cycles from
3,591 ns, which is one stall in every 13 of the 51,840 issues. The bench's own
rate check then failed too, at the 350 x 13/14 that the record "Throughput and
the LLR credit loop" predicts for every carrier at 256QAM. Verilator with
``+verilator+noassert`` gave the same lines:

.. code-block:: text

   steady state: 8640 REs in 26573.7 ns, 37218 cycles (4.31 cycles a RE)
   FIGURE re_per_us 325.1
   BENCH FAIL qam256: 37218 cycles for 8640 REs, more than 4 cycles an RE (at 43736.427 ns, core cycle 61255)

With the depth of 14 the run passes in Verilator (1.4 s) and in the four-state
simulator, with the window at exactly 4 cycles an RE:

.. code-block:: text

   51840 LLR beats checked, 0 core resets, 0 APB resets
   steady state: 8640 REs in 24675.8 ns, 34560 cycles (4.00 cycles a RE)
   FIGURE steady_start_ns 15928.3
   FIGURE steady_end_ns 40604.1
   FIGURE re_per_us 350.1
   FIGURE cycles 57268
   BENCH PASS

=========================== ============================ ======== ============= ================
RTL                         Result                       M RE/s   Window cycles Assertion firings
=========================== ============================ ======== ============= ================
depth 13 (copy)             assertion, then rate check   325.1    37,218        3,987
depth 14                    pass                         350.1    34,560        0
=========================== ============================ ======== ============= ================

All 13 bench runs pass with ``make bench`` on depth 14, and the workload run
still gives 350.1 M RE/s. On the depth-13 copy the workload run also stops at
the assertion (at 2,627 ns), but its own limit of 275 M RE/s would pass it, so
``qam256`` is the only run whose rate check catches a missing credit.

The run is not part of the sign-off command's bench, whose list is full at
twelve runs. ``make bench`` runs it with the others, and CI runs it alone as
the step ``bench_qam256``. It keeps ``m_llr_tready`` high throughout, and the
credit under backpressure rests on the backpressure and cfgchange runs. Depth 14
covers the 14-cycle loop with no cycle to spare, so another stage between issue
and credit would bring the stall back. No layout of the depth-14 RTL is part of
this record.
