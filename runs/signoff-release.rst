Release run: sign-off from a clean checkout
===========================================

Release 1.0 was built and judged from a fresh clone of commit 2da021e, with an
empty build folder, the locked limits beside the clone and ``HOME`` unset. The
first call, ``make signoff SIGNOFF_ARGS="-j 8 --release --record"
THREADS=8``, synthesized and laid out the block to GDS in about 8 minutes, and
the
sign-off command then refused the two options together:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That call was stopped during its project checks. The second call, ``make
signoff SIGNOFF_ARGS="-j 8 --record" THREADS=8`` in the same clone, found every
stage up to date by the content of its inputs, ran the whole sign-off command
with ``--record`` and then every project check. Before those checks started,
commit ab3d026 was pulled into the clone; it changes only the views script,
which failed on a register name with bus brackets. The synthesized netlist
(SHA-256 ``a5832fe8c26f...``) and the routed DEF (``76407933b5c8...``) are
byte-identical to those of layout route-8 in the working tree, so the figures
below are route-8's as well.

The whole sign-off command of the second call ran for 73 minutes on 8 cores
and gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4067 s
   PASS  exceptions   3 of 3 items passed, 4389 s
   PASS  constrained  19 of 19 items passed, 4390 s
   PASS  clocks       16 of 16 items passed, 4391 s
   PASS  sdc          21 of 21 items passed, 4392 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ulrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures by mode and corner (sign-off's extraction, 5% OCV, 10% on the
typical-only memory views, the specification's uncertainty):

==================== ============ ============ ============
Slack                SS           TT           FF
==================== ============ ============ ============
Setup, func          +7.6 ps      +95.6 ps     +143.0 ps
Hold, func           +29.7 ps     +17.0 ps     +10.0 ps
Setup, shift         +187.6 ps    +331.9 ps    +413.3 ps
Hold, shift          +29.7 ps     +17.0 ps     +10.0 ps
==================== ============ ============ ============

TNS is 0 in every mode and corner. Port skew of ``core_clk`` is 10.2, 11.5 and
12.5 ps at SS, TT and FF against 35.7, and the mean arrival at the registers
364.8, 271.2 and 217.5 ps. The worst clock slew is 29.8 ps at TT. The static
drop is 1.71% on VDD and 1.43% on VSS, and the power on the workload at TT is
183.6 mW, of which 135.6 mW is in the memories. DRC gave no violation on 171
of the die's 851 windows (93,546 markers lie in 14 rules that stock blocks
break too and are not judged), LVS found no short and no open among 140,654
nets, the routed netlist's 19,469 registers were proved equal to the
synthesized one, and every bench run passed on both netlists from four
starts. The die is 84,706 um2 against the outline goal of 84,707.

The project checks of the same call all passed, and the call ended with exit 0
after 94 minutes in all:

=========================== =======================================================
Check                       Result
=========================== =======================================================
``make check-floorplan``    pass: starting utilization 58.0%, 15 core chains of 1,265
                            or 1,266 flops and one of 485, 19,469 of 19,469 flops
                            stitched, SLVT 7.4% of the placed instances
``make check-rules``        pass: 366 trunk nets with no shape below M6 but at their
                            pins, 23,086 pin-dense cells padded, reserved tracks and
                            notch clear
``make check-clock``        pass: mean insertion 361.8 ps at SS, skew 39.5, 24.0 and
                            23.6 ps at SS, TT and FF
``make xcheck``             pass: 4,039 output checks over 620 core and 44 APB edges,
                            none unknown
``make scan-shift``         pass: all 16 chains shift on the routed netlist
``make equivalence``        pass: the routed netlist is equivalent to the RTL with
                            unknowns compared as values (exit 0)
``make views``              written: GDS, two netlists, LEF, Liberty and SPEF of SS,
                            TT and FF, SDC of func and shift
``make check-views``        pass: LEF outline, notch, pins and reserved tracks; every
                            Liberty arc within 1.2 ps of routed timing
=========================== =======================================================

The SLVT share of the final layout, with the tree and repair buffers, is 10.3%
of 127,941 instances (``scripts/vt_share.py`` on the routed DEF of route-8).

Worst endpoints
---------------

The ten worst setup endpoints at SS in the functional mode all lie inside the
block, register to register. At FF the sign-off timer's worst hold endpoints
are scan inputs at +10.0 ps. The lists below give the worst endpoints of each
class. The
sign-off timer lists five paths a group, so the lists come from the layout
program's timer on the SS and FF parasitics that the sign-off command extracted
from the same layout, with the
functional mode's constraints (``scan_en`` held at 0); its worst setup endpoint
agrees with sign-off's to 0.1 ps, and its hold figures read up to 3 ps lower.

Setup at SS, ``core_clk``:

=========================================================== ========= ==============
Endpoint                                                    Slack     Class
=========================================================== ========= ==============
``g_lane[1].u_lane.product_carry[0][25]``                   +7.7 ps   register
``u_weight_engine.g_lanes[2].u_lane.u_cmac.acc_im[28]``     +16.8 ps  register
``u_weight_engine.g_lanes[0].u_lane.u_cmac.acc_im[51]``     +17.1 ps  register
``u_weight_engine.g_lanes[2].u_lane.u_cmac.acc_im[50]``     +18.0 ps  register
``u_weight_engine.g_lanes[1].u_lane.u_cmac.product_sum``    +18.0 ps  register
``u_weight_engine.g_lanes[3].u_lane.u_cmac.acc_re[46]``     +18.3 ps  register
``u_weight_engine.g_lanes[2].u_lane.u_cmac.b_re[8]``        +18.6 ps  register
``u_weight_engine.g_lanes[0].u_lane.u_cmac.acc_im[50]``     +18.7 ps  register
``u_weight_engine.g_lanes[2].u_lane.u_cmac.acc_im[38]``     +18.8 ps  register
``u_demapper.scale_part[1][12]``                            +18.9 ps  register
``u_channel_in.u_entry1.u_gate.u_icg/ENA``                  +22.0 ps  input port
``u_channel_in.count[1]``                                   +36.9 ps  input port
``u_channel_in.s_ch_tready``                                +41.2 ps  input port
``s_ch_tready``                                             +56.6 ps  output port
``scan_out[1]``                                             +73.0 ps  output port
``u_antenna_buffer.u_bank1.u_macro/wd_in[32]``              +103.0 ps into memory
``u_weight_store.read_data[6]``                             +143.2 ps out of memory
=========================================================== ========= ==============

Hold at FF, ``core_clk``:

=========================================================== ========= ==============
Endpoint                                                    Slack     Class
=========================================================== ========= ==============
``u_eq_combine.partial_i_sum[0][35]/D``                      +7.0 ps  register
``u_weight_engine.g_lanes[0].u_lane.u_cmac.mul_tag[2]/SI``   +10.0 ps scan input
``u_channel_in.half_cfg[247]/SI``                            +10.1 ps scan input
``u_weight_engine.u_sequencer.iss_dest_slot[9]/SI``          +10.1 ps scan input
``u_weight_store.u_pair0_hi.u_macro/wd_in[44]``             +11.2 ps  into memory
``g_lane[0].u_lane.product_carry[0][20]/SI``                 +18.7 ps input port
``u_decompress.state[0]/D``                                  +20.0 ps input port
``m_llr_tdata[22]``                                         +45.1 ps  output port
``u_antenna_buffer.read_data[347]``                         +164.0 ps out of memory
=========================================================== ========= ==============

What would be tried next on each class:

- Register to register, setup: the lane's carry-save product and the engine's
  complex accumulators hold the least margin. The first step is a clock
  buffer step (about 18 ps) of useful skew on the capture side of the lane
  products, whose next stage has over 100 ps to spare, and upsizing on the
  accumulators, whose loop the bundle rate leaves no room to pipeline.
- Input ports, setup: ``s_ch_tvalid`` reaches the enables of the channel
  input's two clock gates with 22 ps. A dedicated buffer beside the pin for
  the gate enables, or the enable taken from the registered count, would
  shorten it.
- Output ports: ``s_ch_tready`` leaves from a register with 57 ps; no step is
  needed.
- Memories: paths into the banks and out of the weight store keep over 100 ps
  of setup and 11 ps of hold on typical-only views with a 10% derate. A real
  view of each corner would be read first.
- Hold: the scan inputs of neighbouring flops on one leaf hold at +10 ps at
  FF, and one carry-save register of the combiner at +7 ps on the layout
  program's timer. A delay cell on the scan wires of such pairs, or a chain
  order that skips a flop on the same leaf, would add margin where the chip's
  flat timing may read 4 to 6 ps worse than the block alone.

Release run
-----------

A second fresh clone, of commit 1b761e2 (the pending row ``reset_ports`` added,
documents changed, no input of the build changed), rebuilt the layout with
``make final`` in 6 minutes 56 seconds; its routed DEF is byte-identical to
route-8's. ``signoff run signoff/ulrx.toml --release -j 8`` then ran for 86
minutes, after the record of the first clone was committed (commit 1c46cc9) and
pulled in, and gave:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ulrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure agreed with the record. The command does not judge the project's
own rows of ``signoff/pending``, so the open item ``reset_ports`` (design review
C-11) did not fail it. That item is a miss against the requirements, so the
release is not signed off while it stands.

Not run: DRC on the windows that the command did not draw (680 of 851), a
capture simulation of the scan chains, flat timing at the chip, and any test
of the reset behaviour of finding C-11.
