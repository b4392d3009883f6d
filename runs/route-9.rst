Route-9: ports closed at a core reset, insertion delay at 380 ps
================================================================

Route-9 lays out the RTL of release 1.1 on the outline, floorplan scripts, pins,
notch, reserved tracks, grid and scan plan of release 1.0, with the root trim of
the clock tree (commit 8742cee). Every figure below is from the working tree at
8 threads unless a run is named.

Reset at the ports
------------------

The first fix of review finding C-11 (commit 7001794) kept ``s_iq_tready``,
``s_ch_tready`` and ``m_llr_tvalid`` registered, cleared them with the
synchronized reset, and cleared the traffic state one register later. Its
synthesis gave 106,904 cells, and its layout (route-9a) closed in the tree step
and routing (after routing +5.0 ps setup and +10.0 ps hold on the flow's
estimate). The bench written for the finding could not fail on release 1.0
with it: at the ports, release 1.0 and this fix both close after the third edge
at which ``rst_n`` is sampled low, and only the internal edge of the clear
differs. The fix that was kept (commit 300d370) gates the registered ports with
the synchronized reset, so they close after the second edge, which the ports
show, and bench runs core_reset and core_stall then fail on release 1.0 and
pass on 1.1 (record "Bench checks of release 1.1").

The gate puts the reset's flop, and its tree as synthesis first builds it, on
three output paths. Synthesis then estimated the clock missed by 60 ps after
layout (35 ps for release 1.0's RTL), and named as its latest path the one from
the core reset synchronizer's second flop to ``m_llr_tvalid``.

Layout closes it without help. At SS the sign-off timer gives the worst of the
three, ``s_ch_tready`` from ``u_core_reset.stage[1]``, 36.9 ps; the layout
program's timer on the same parasitics reads 20.5 ps for ``s_ch_tready``,
38.1 ps for ``s_iq_tready`` and 40.1 ps for ``m_llr_tvalid``.

Clock insertion delay
---------------------

Release 1.0's tree stopped its root buffers at an estimated mean of 370 ps, and
routed at 361.8 ps (clock check) and 364.8 ps (sign-off). The root step now adds
BUFx4 buffers until the estimate is within 40 ps of 388 ps and then one trim
buffer, whose cell is taken among the allowed buffers for the estimate nearest
388 ps. On route-8's placement the step gave 388.4 ps with the skew and the
port-register offsets of route-8 unchanged, since the root chain is common to
every sink. On route-9's netlist the step printed:

.. code-block:: text

   cts: 13 clock gates raised a level, 8 buffers in front of 147 clock gates, mean of all registers 329.6 ps
   cts: 1071 port registers, 0 raised a level and 0 of them back, 0 buffers added, offsets -5.4 to 18.6 ps
   cts: mean core_clk latency 330.3 ps at the slow corner before root buffers, 352.4 ps after 1 coarse,
     391.2 ps after trim BUFx24_ASAP7_75t_R
   cts: root chain from clk BUFx24_ASAP7_75t_R > BUFx4_ASAP7_75t_L > BUFx12_ASAP7_75t_L

After routing and the ECO step the clock check read:

.. code-block:: text

   check_clock: slow corner, mean 381.5 ps, 18984 registers and 24 memories from 363.1 to 414.1 ps, skew 51.0 ps
   check_clock: typical corner, mean 283.5 ps, 18984 registers and 24 memories from 270.3 to 304.5 ps, skew 34.2 ps
   check_clock: fast corner, mean 227.3 ps, 18984 registers and 24 memories from 213.8 to 241.6 ps, skew 27.8 ps
   check_clock: pass

The mean is 1.5 ps from 380 ps. The trim's largest cell was needed, because one
coarse buffer left 35.6 ps, so a netlist whose tree came out a few ps shorter
would take a second coarse buffer and a small trim. Skew rose from route-8's
39.5 ps to 51.0 ps at SS, within 60 ps; the latest sink lies 32.6 ps after the
mean. The check's window moved to 370 to 390 ps, and on route-8's layout it now
fails:

.. code-block:: text

   check_clock: FAIL, insertion 361.8 ps outside 370 to 390

Closure
-------

Placement read -43.5 ps and -5.7 ns (route-9a's netlist -19.8 ps, release
1.0's -2.1 ps), the tree step's final report -93.4 ps and -17.1 ns, and global route -16.2 ps and
-0.033 ns, with 15 gcell edges over the adjusted capacity, all with free tracks.
The paths at global route were the lane products (-16.2 ps) and the two gated
ready outputs (``s_ch_tready`` -12.0 ps, ``m_llr_tvalid`` -2.7 ps). Detailed
routing left no violation, and the ECO step's repair on the extracted layout
gave +3.6 ps setup and +10.1 ps hold on the flow's report, and the gate passed
every item. No change to the flow scripts beyond the root trim was needed.

The sign-off command's timing checks on this layout (``--only
parasitics,slack,clocks,electrical``) passed, with setup +10.8 ps at SS, +103.3
at TT and +141.4 at FF and hold +25.8, +16.8 and +9.7 ps in the functional
mode, and setup +178.4 ps at SS in the shift mode. Its function checks passed
too (bench 16 of 16, gate-level runs 24 of 24, coverage, mutants with the two
survivors of release 1.0, crossings and structure). The floorplan check gave a
starting utilization of 58.0% (58.9% placed) and chains of 1,265 or 1,266
flops and one of 485; the rule check passed (22,765 pin-dense cells padded,
391 trunk nets); SLVT was 9.8% of 128,049 instances; scan shift, equivalence
and the views check passed.
