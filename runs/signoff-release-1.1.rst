Release 1.1: sign-off from a clean checkout
===========================================

Release 1.1 was built and judged from a fresh clone of commit e45ced8, with an
empty build folder, the locked limits beside the clone and ``HOME`` unset, by
``make signoff SIGNOFF_ARGS="-j 8 --record"`` at 8 threads. The synthesized
netlist and the routed DEF are byte-identical to those of layout route-9 in the
working tree, and the SPEF that the sign-off command extracted equals that of
an earlier partial run on route-9 but for its date, so the figures below are
route-9's as well (record route-9).

The whole sign-off command ran for 89 minutes on 8 cores and gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4356 s
   PASS  drc          3 of 3 items passed, 4959 s
   PASS  exceptions   3 of 3 items passed, 5330 s
   PASS  constrained  19 of 19 items passed, 5331 s
   PASS  clocks       16 of 16 items passed, 5331 s
   PASS  sdc          21 of 21 items passed, 5332 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ulrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures by mode and corner (sign-off's extraction, 5% OCV, 10% on the
typical-only memory views, the specification's uncertainty):

==================== ============ ============ ============
Slack                SS           TT           FF
==================== ============ ============ ============
Setup, func          +10.8 ps     +103.3 ps    +141.4 ps
Hold, func           +25.8 ps     +16.8 ps     +9.7 ps
Setup, shift         +178.4 ps    +326.1 ps    +409.7 ps
Hold, shift          +25.8 ps     +16.8 ps     +9.7 ps
==================== ============ ============ ============

TNS is 0 in every mode and corner. Port skew of ``core_clk`` is 14.0, 15.0 and
16.9 ps at SS, TT and FF against 35.7 (1,098 port registers), and the mean
arrival at the registers 384.1, 286.3 and 230.2 ps; ``apb_clk``'s port skew is
at most 1.7 ps of 500. The worst clock slew is 25.5 ps at TT. The static drop is
2.62% on VDD (18.3 mV, at a clock leaf buffer at x 20.4 um, y 154.2 um) and
1.30% on VSS, and the power on the workload at TT is 184.1 mW, of which
135.6 mW is in the memories. DRC gave no violation on 171 of the die's 851
windows (83,683 markers lie in 13 rules that stock blocks break too and are not
judged), LVS found no short and no open among 140,760 nets, the routed
netlist's 19,469 registers were proved equal to the synthesized one, and every
bench run passed on both netlists from four starts. Coverage is 99.5% of lines
and 98.8% of branches, and mutants 96.7% and 95.0% in control logic, with the
two survivors of release 1.0 (record mutants-survivors). The size check counts
104,876 cells of the 105,465 synthesized. The die is 84,706 um2 against the
outline goal of 84,707.

The project checks of the same call:

=========================== =======================================================
Check                       Result
=========================== =======================================================
``make check-floorplan``    pass: starting utilization 58.0%, 15 core chains of 1,265
                            or 1,266 flops and one of 485, 19,469 of 19,469 flops
                            stitched, SLVT 5.4% of the placed instances
``make check-rules``        pass: 391 trunk nets with no shape below M6 but at their
                            pins, 22,765 pin-dense cells padded, reserved tracks and
                            notch clear
``make check-clock``        pass: mean insertion 381.5 ps at SS, skew 51.0, 34.2 and
                            27.8 ps at SS, TT and FF
``make xcheck``             pass: 4,039 output checks over 620 core and 44 APB edges,
                            none unknown
``make scan-shift``         pass: all 16 chains shift on the routed netlist
``make equivalence``        pass: the routed netlist is equivalent to the RTL with
                            unknowns compared as values (exit 0)
``make views``              written: GDS, two netlists, LEF, Liberty and SPEF of SS,
                            TT and FF, SDC of func and shift
``make check-views``        pass: LEF outline, notch, pins and reserved tracks; every
                            Liberty arc within 1.0 ps of routed timing
=========================== =======================================================

The call ended with exit 0 after 115 minutes in all. The SLVT share of the
final layout, with the tree and repair buffers, is 9.8% of 128,049 instances
(``scripts/vt_share.py`` on the routed DEF of route-9).

Static drop
-----------

The drop on VDD rose from 1.71% (release 1.0) to 2.62%. It is one spot: 21 of
312,193 supply pins lie below 685 mV, all within a few micrometres of
x 20.4 um, y 154.2 um, in the channel between two antenna-buffer banks on the
west edge, where a clock leaf buffer, a hold buffer and cells of bank 5 sit.
The rest of the block lies above 688 mV but for 149 pins. The check passes, and
the chip's grid keeps 0.38% of the 3%. What would be tried next: a placement
blockage over that channel's rows, or more vias from the rails to the straps
beside the banks, judged by the same drop analysis.

Worst endpoints
---------------

The sign-off timer lists five paths a group, so the lists come from the layout
program's timer on the SS and FF parasitics that the sign-off command extracted
from the same layout, with the views' functional constraints (``scan_en`` held
at 0). On some register paths its setup figures read 6 ps or more below
sign-off's: sign-off's five worst at SS run from +10.8 ps (``product_sum[0][19]``
of weight-engine lane 0, which this timer also puts at +10.8 ps) to +12.4 ps,
without the two demapper registers that this timer puts at +6.0 and +6.5 ps.

Setup at SS, ``core_clk``:

=================================================================== ========= ==============
Endpoint                                                            Slack     Class
=================================================================== ========= ==============
``u_demapper.scale_part[1][21]``                                    +6.0 ps   register
``u_demapper.scale_part[1][20]``                                    +6.5 ps   register
``u_weight_engine.g_lanes[2].u_lane.u_cmac.acc_re[32]``             +9.0 ps   register
``u_weight_engine.g_lanes[0].u_lane.u_cmac.acc_re[43]``             +10.0 ps  register
``u_weight_engine.g_lanes[2].u_lane.u_cmac.acc_im[41]``             +10.3 ps  register
``u_weight_engine.g_lanes[0].u_lane.u_cmac.product_sum[0][19]``     +10.8 ps  register
``u_demapper.grid[0][0][18]``                                       +11.5 ps  register
``u_weight_engine.g_lanes[2].u_lane.u_cmac.product_sum[2][13]``     +12.1 ps  register
``u_weight_engine.g_lanes[0].u_lane.u_cmac.acc_re[47]``             +12.2 ps  register
``g_lane[2].u_lane.product_sum[1][24]``                             +12.2 ps  register
``u_llr_out.head[37]`` from ``m_llr_tready``                        +27.7 ps  input port
``u_channel_in.u_entry1.u_gate.u_icg/ENA`` from ``s_ch_tvalid``     +29.6 ps  input port
``u_llr_out.read_pointer[0]`` from ``m_llr_tready``                 +36.0 ps  input port
``s_ch_tready`` from ``u_core_reset.stage[1]``                      +20.5 ps  output port
``s_iq_tready`` from ``u_core_reset.stage[1]``                      +38.1 ps  output port
``m_llr_tvalid`` from ``u_core_reset.stage[1]``                     +40.1 ps  output port
``u_antenna_buffer.u_bank7.u_macro/addr_in[3]``                     +64.1 ps  into memory
``u_weight_store.read_data[103]`` from ``u_pair6_lo``               +125.8 ps out of memory
=================================================================== ========= ==============

Hold at FF, ``core_clk``:

=================================================================== ========= ==============
Endpoint                                                            Slack     Class
=================================================================== ========= ==============
``u_eq_combine.partial_i_sum[0][35]/D``                             +9.5 ps   register
``u_weight_engine.u_reciprocal.x[8]/SI``                            +9.8 ps   scan input
``u_weight_engine.u_reciprocal.x[4]/SI``                            +9.8 ps   scan input
``u_decompress.u_beat1.q[118]/SI``                                  +9.9 ps   scan input
``u_apb_regs.address[1]/D`` from ``apb_paddr[1]``                   +11.7 ps  input port
``u_weight_store.u_pair2_hi.u_macro/wd_in[36]``                     +12.6 ps  into memory
``m_llr_tdata[25]``                                                 +34.3 ps  output port
``u_antenna_buffer.read_data[381]`` from ``u_bank5``                +149.4 ps out of memory
=================================================================== ========= ==============

The scan input of ``u_apb_regs.applied_cfg[175]`` holds at +9.7 ps on the APB
clock, as the sign-off timer's worst hold endpoint also shows.

What would be tried next on each class:

- Register to register, setup: the demapper's scale product and the engine's
  accumulators hold the least margin. A clock buffer step of useful skew on
  the capture side of ``scale_part``, whose next stage has slack to spare, and
  upsizing on the accumulators, whose loop the bundle rate leaves no room to
  pipeline.
- Output ports: the three ready and valid outputs now leave through the gate
  with the synchronized reset, ``s_ch_tready`` with 20.5 ps. A copy of the
  reset's second flop beside each gate, kept apart from the traffic reset's
  tree, would take the tree off these paths.
- Input ports: ``m_llr_tready`` reaches the LLR FIFO's head and pointers with
  28 ps, and ``s_ch_tvalid`` the channel input's clock-gate enables with 30 ps.
  A buffer beside each pin for its fanout would shorten both.
- Memories: paths into the banks and out of the weight store keep over 60 ps of
  setup and 12 ps of hold on typical-only views with a 10% derate. A real view
  of each corner would be read first.
- Hold: scan inputs of neighbouring flops on one leaf hold at +9.8 ps at FF.
  A delay cell on the scan wires of such pairs, or a chain order that skips a
  flop on the same leaf, would add margin where the chip's flat timing may read
  4 to 6 ps worse than the block alone.

Release run
-----------

A second fresh clone, of commit 8925f9e (the record of the first clone
committed, with documents and the config unit bench changed, no input of the
build changed), ran ``make signoff SIGNOFF_ARGS="-j 8 --release"`` at 8 threads
with ``HOME`` unset. It rebuilt the layout from synthesis to GDS in about
9 minutes, and its routed DEF is byte-identical to route-9's. The sign-off
command then ran for 80 minutes and gave:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ulrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure agreed with the record. ``signoff/pending`` is empty, so no project
item is open against the release. Its project checks then all passed again (floorplan, rules, clock
at 381.5 ps with skew 51.0 ps, reset with 4,039 checks and none unknown, scan
shift of all 16 chains, equivalence with exit 0, views and their check), and the
call ended with exit 0 after 104 minutes in all.

Not run: DRC on the windows that the command did not draw (680 of 851), a
capture simulation of the scan chains, and flat timing at the chip.
