Whole sign-off run on route-7
=============================

The sign-off command ran whole on a copy of the route-7 layout (``-D flow=``),
with the RTL of commit bf00d67 and the tree of commit 3eae8cb, on 4 cores in
2 hours, with ``--record``. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, size, bench, design, placement, structure, coverage, grid, crossings,
         lvs, electrical, parasitics, slack, corners, equiv, macros, power, sdc,
         exceptions, constrained, routing, gatesim, mutants, drc, goals
   FAIL  rtl      registers: 1842 of 19514 registers' next states differ from the RTL:
                  g_lane[0].u_lane.product_carry[0][10], ... and 1837 more
   FAIL  ir       pending/*: nothing fails under the pending row ulrx:ir: remove the row
   FAIL  clocks   pending/*: nothing fails under the pending row ulrx:clocks: remove the row
   FAIL  record   pending/*: nothing fails under the pending row ulrx:record: remove the row
   SIGNOFF FAIL ulrx (not signed off): 25 passed; failed: rtl, ir, clocks, record

Three of the four failures were stale rows of the pending list: the drop, the
port skew and the record now pass, and the rows are removed. The registers that
fail the rtl check are the carry-save pairs of the equalizer lanes, of the
weight engine's MACs and of the combiner (1,840 differ), and the accumulators
and rounded sums that read them. Synthesis splits each pair's total between
its sum and carry words differently from the RTL and drops constant low carry
bits, so the pairs have no one-to-one partner, while the equivalence proof of
the whole netlist with registers free passes. The pairs are listed under
``[[retimed]]``, and ``--only rtl`` on the same layout then passed (7 of 7
items, 30 minutes), with 285 of 60,995 compare points resting on the random
runs.

============================ ============ ============ ============
Slack (ns)                   SS           TT           FF
============================ ============ ============ ============
setup, func                  +0.006       +0.089       +0.133
hold, func                   +0.030       +0.018       +0.008
setup, shift                 +0.242       +0.370       +0.442
hold, shift                  +0.030       +0.018       +0.008
============================ ============ ============ ============

Every item passed, so TNS is 0 in each mode and corner. The worst setup path
at SS runs from ``s_ch_tvalid`` to the channel input's ready register, and the
worst hold at FF goes into a weight-store macro's write data.

================================== =============================================
Figure                             Result
================================== =============================================
Clock latency, core, SS            375.9 ps mean; skew 49.6 ps
Port skew                          18.7 ps (at most 35.7), 0 of 1,099 registers over
Clock slew at TT                   32.9 ps (at most 60)
Static IR drop                     1.67% VDD, 1.41% VSS (at most 3%)
Power, workload at TT              182.4 mW (135.5 mW in the macros)
DRC                                0 violations on 171 of 851 windows;
                                   87,039 markers in 13 rules that stock
                                   blocks break too, not judged
LVS                                0 shorts, 0 opens of 141,651 nets
Coverage                           99.5% of lines, 98.5% of branches
Mutants                            96.7% caught, 95.0% in control logic
Cells                              106,591 synthesized, 129,424 placed
================================== =============================================

Not run in it: the project's own checks (``make check``, ``xcheck``,
``scan-shift``, ``equivalence``), which ran on the same layout outside the
command.

A second whole run on the same layout, with the listing and the pending rows
removed (commit 4cf64f1, 8 cores, 90 minutes, without ``--record``), passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2934 s
   PASS  clocks       16 of 16 items passed, 5369 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ulrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
