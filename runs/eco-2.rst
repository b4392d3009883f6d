ECO 2: straps at the VDD hot spot
=================================

ECO 2 brings the block's static drop within its share of 2.0% per rail by
adding supply metal to the routed layout of release 1.2 (ECO 1), with no cell
and no signal wire changed. The RTL, constraints, flow, tool scripts, testbench
and ECO 1's files stay as they are, so route-9 and ECO 1 rebuild to the DEF
digests of the release 1.2 runs (913a050c... and 878afdba...). The change is
the stage ``eco/eco2.tcl`` with the patch that ``eco/grid_patch.py`` finds, and
``eco/eco2.mk`` builds it. The plan is the specification's section "Power grid".

The drop map of release 1.2
---------------------------

Sign-off's power and ir checks were run on ECO 1's layout (``signoff run
signoff/ulrx_eco1.toml --only power,ir -j 8``, working tree of commit 796c6f8,
ECO 1 DEF 878afdba...):

.. code-block:: text

   pass total: 184.1 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 2.6157 % (at most 3), 18.3 mV at clkbuf_leaf_142_clk (20.358, 154.17)
   pass drop/VSS: 1.3041 % (at most 3), 9.13 mV at u_llr_out.entry[0][36]$_DFFE_PP_ (227.637, 135)
   note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9

``eco/ir_spots.py`` lists every instance above 2.0% from the check's voltage
tables into ``eco/eco2_spots.tsv``: 23 on VDD, all on the row rail at
y = 154.17 um between x = 19.87 and 21.52 um (the leaf clock buffer
``clkbuf_leaf_142_clk``, the hold buffer ``hold12043``, three gates of
``u_antenna_buffer.u_bank5`` and the fillers and tap cells beside them), and
none on VSS. All 612 instances above 1.5% on VDD lie in the same 16 um square
(x 16 to 32 um, y 144 to 160 um); no VSS instance reaches 1.5%.

Cause
-----

The rail's cells west of the M5 strap at x = 24.336 to 24.456 um draw 33.1 uW,
25.4 uW of it in ``clkbuf_leaf_142_clk`` (a BUFx12 of the core tree) and 3.9 uW
in ``rebuffer8243``. They lie between the banks' halo (x = 19.80 um) and that
strap, which is their only M5 feed, since the grid's strap to the west falls
inside the halo. Along the rail the drop falls from 18.3 mV at x = 20.36 um to
13.4 mV at the strap, so the M1 and M2 rails give 4.9 mV.

The rest lies on the M5 strap. In the check's table of currents the strap's
nodes form two lines, one at its rail vias (x = 24.396 um) and one at its
pillars on the M7 track at x = 24.400 um. The two are joined inside each
crossing with an M8 strap and at the north end of each stretch, and the
rail-via line has no segment from y = 153.63 to 154.17 um, just north of the
crossing with the M8 strap at y = 152.28 um. The strap therefore reads 1.2 mV
at y = 153.63 um and 13.4 mV at 154.17 um, and the 14 um of strap up to the next
crossing at y = 168.28 um are fed from their north end alone, at 0.46 ohm a
square over 0.12 um. In metal the strap is one shape, so this part of the
figure belongs to the analysis's model, and every strap's stretch north of a
crossing has it; the channel's currents make this stretch the worst. The M8 and
M9 mesh, the V8 arrays and the pillars add about 1.2 mV. The M5 strap at
x = 29.76 um, which feeds the channel's east half, reads 11.8 to 12.8 mV on the
same stretch.

Analysis for trials
-------------------

``scripts/ir_map.tcl`` runs OpenROAD's static drop analysis on a routed DEF,
with the instance powers of sign-off's power table (``power/instances.tsv``,
the memories' estimates added), sheet resistances from the kit's values per
micrometre at each layer's least width and per cut, and the M9 pin shapes as
sources. On ECO 1's layout it reads VDD 2.61% (18.3 mV) and VSS 1.29%
(9.0 mV), against sign-off's 2.6157% and 1.3041%, with the same worst
instance. The layout program's own drop analysis, given the same layout,
powers and resistances, read 1.62% on VDD and 1.75% on VSS, so it cannot stand
in for sign-off's figure (``tools/README.rst``).

Attempts
--------

1. One VDD M8 strap across the whole channel, x = 20.80 to 32.02 um at
   y = 160.28 to 161.88 um (the middle of the gap between the VDD straps at
   152.28 and 168.28 um), with a V8 array to the M9 strap at x = 24.28 um and
   pillars on both M5 straps. The analysis of the trial copy read 1.44% on
   VDD, but the check of the new shapes failed: two clock trunk wires on M7, at
   x = 21.7 and 28.0 um, run under the strap.
2. The same strap cut into segments between the trunks, each reaching the
   nearest M9 strap of VDD with no trunk between: x = 24.28 to 25.88 um (V8
   array to the M9 strap at 24.28 um, 7 pillars on the M5 strap at 24.34 um)
   and x = 29.76 to 41.88 um over ``u_pair0_hi`` (V8 array to the M9 strap at
   40.28 um, 9 pillars on the M5 strap at 29.76 um). Two pillar sites of the
   first segment are left to ``net6723`` and ``s_iq_tdata[202]`` on M6. Every
   check of the new shapes passed, and the analysis of the trial copy read
   1.45% (10.2 mV) on VDD and 1.29% on VSS. This is the ECO.

The picture (``make eco2-ir``, ``eco/drop_picture.py``) shows the VDD drop of
the analysis in a 24 um square around the spot, before and after, on one scale:

.. image:: eco2_drop.png

The stage
---------

The stage adds 2 strap segments, 2 V8 arrays and 16 pillars (118 new supply
shapes counted on their metal layers), changes no cell and extracts the
parasitics again. The flow's slack after it equals ECO 1's (setup +3.63 ps,
hold +10.10 ps). The check of the new shapes (``eco/check_grid.py``) passed
every item:

.. code-block:: text

   pass  start grid kept: 0 supply shapes of the start missing
   pass  new shapes: 118 new supply shapes, 16 on M5, 48 on M6, 32 on M7, 20 on M8, 2 on M9
   pass  reserved M6 and M7 lines clear: 0 new shapes on a reserved line
   pass  notch clear: 0 new shapes in the notch
   pass  M5 to M9 only: 0 new shapes below M5
   pass  memories clear: 0 new shapes on M5 to M7 over a memory
   pass  rail spacing on M8: 0 new M8 shapes nearer than 1.000 um to the other rail
   pass  signal clearance: 0 signal nets within a new shape's clearance
   pass  M8 and M9 supply only: 0 signal shapes on M8 or M9
   pass  clock trunks clear: 0 clock trunk nets under or beside a new shape

Its failing runs (``make eco2-layout-bad``) stop as they must: a patch copy
with the first pillar moved onto the reserved M6 line at y = 160.336 um ends
with ``the pillar at 24400 160336 lies on a reserved M6 track``, and one with a
pillar added on a site left to a signal wire fails the check with
``FAIL  signal clearance: 1 signal nets within a new shape's clearance, first
('net6723', 'M6')``.

A frozen-only sign-off run of the first layout of the stage, with M5 and M9 in
the table's layers, failed on exactly the pads of the new cuts
(``layer/M5: 1 changes: VDD (VIA56 new at 24.4 160.4)``, ``layer/M9: 1 changes:
VDD (via8_9_1600_1600_14_14_114_114 new at 25.076 161.076)``), so the table
keeps M1 to M4, V1 to V4, V9 and the pad layer. The same run counted one net
routed again, VDD, whose special wiring gains the shapes, and the goal
``nets_rerouted`` is 1.

Sign-off in the working tree
----------------------------

The whole sign-off of ``ulrx_eco2`` was run on this layout (``signoff run
signoff/ulrx_eco2.toml -j 8``, working tree of commit 2f1e68d, from which the
layout was built; ECO 1 DEF 878afdba..., ECO 2 DEF 17f2b866...). It took 59
minutes. Every check passed but ``record``, which needs the row that the record
run of release 1.3 writes into ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   PASS  ir           2 of 2 items passed
         pass drop/VDD: 1.4579 % (at most 3), 10.2 mV at clkbuf_leaf_142_clk (20.358, 154.17)
         pass drop/VSS: 1.3041 % (at most 3), 9.13 mV at u_llr_out.entry[0][36]$_DFFE_PP_ (227.637, 135)
   PASS  goals        8 of 8 items passed
         pass ir_drop_pct: 1.4579 (at most 2)
         pass cells_added: 0 (at most 0)    cells_removed: 0    cells_moved: 0    cells_resized: 0
         pass nets_rerouted: 1 (at most 1)
   PASS  routing      5 of 5 items passed (0 violations, 0 shorts, 0 of 140768 signal nets open)
   PASS  drc, lvs, equiv, rtl, gatesim (24 of 24), coverage, mutants, slack (36 of 36), clocks (16 of 16)
   ERROR record       runs/signoff.csv has no row for ulrx_eco2: run once with --record, and commit it
   SIGNOFF FAIL ulrx_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The drop of 1.46% is what the analysis of the trial copy foretold (1.45%). The
worst point is still the west end of the same rail, now 10.2 mV, of which the
M1 and M2 rails give about 5 mV. VSS is unchanged. The sign-off drop of the
layout is therefore within the block's 2.0% on both rails, with 0.54 points
left on VDD and 0.70 on VSS.

Every slack, the port skew (16.9 ps of 35.7 at FF), the clock slew and the
power (184.1 mW) equal ECO 1's to the reported digit, so no slack moved. DRC
has 32 markers more than ECO 1's, all in rules that stock blocks break too and
that sign-off does not judge: one ``V5.M6.AUX.2`` and one ``V7.M8.AUX.2`` at each
of the 16 new pillars, as at the grid's own pillars. The deck ran on a sample of
171 of the die's 851 windows, and the new shapes lie in sampled windows. The
``rtl`` check notes that 312 of 61,229 compare points, in the demapper's
registers, rest on 20,000 random cycles.

The project's checks on ECO 2's layout in the same working tree: floorplan and
scan (16 chains, 19,469 of 19,469 flops stitched, SLVT 9.8%), rules (391 trunk
nets, 22,768 pin-dense cells padded, reserved lines and notch clear), clock
(mean insertion 381.5, 283.5 and 227.3 ps, skew 51.0, 34.2 and 27.8 ps at SS, TT
and FF, as ECO 1's), the four-state reset check (4,039 output checks), the
scan shift of all 16 chains, the equivalence of the routed ECO 2 netlist to the
patched RTL (``EQUIVALENT (exit 0)``), and the views with their check (Liberty
within 1.0 ps of routed timing at every corner) passed. The flow's report of
the layout (``make eco2-report eco2-gate``, working tree of commit 6d4609c)
gives setup +3.6 ps and hold +10.1 ps with every gate item passing, and the
hold budgets at the ports (``make eco2-port-hold``) equal ECO 1's at every port
group, mode and corner.

Before and after
----------------

============================== ===================== =====================
Figure                         ECO 1                 ECO 2
============================== ===================== =====================
Static drop, VDD               2.616% (18.3 mV)      1.458% (10.2 mV)
Static drop, VSS               1.304% (9.1 mV)       1.304% (9.1 mV)
Instances above 2.0%           23 (VDD)              0
Supply shapes added            (none)                118 on M5 to M9
Cells added, moved, removed    10, 0, 0              0, 0, 0
Nets routed again              30                    1 (VDD)
Setup, func, SS / TT / FF      +10.8 / +103.3 /      +10.8 / +103.3 /
                               +141.4 ps             +141.4 ps
Hold, func, SS / TT / FF       +25.8 / +16.8 /       +25.8 / +16.8 /
                               +9.7 ps               +9.7 ps
Setup, shift, SS / TT / FF     +178.4 / +326.1 /     +178.4 / +326.1 /
                               +409.7 ps             +409.7 ps
Port skew                      16.9 ps               16.9 ps
Clock skew, SS / TT / FF       51.0 / 34.2 / 27.8    51.0 / 34.2 / 27.8
Power, TT                      184.1 mW              184.1 mW
Router violations              0                     0
DRC markers not judged         83,683                83,715
============================== ===================== =====================

ECO 1's figures are those of the release run of release 1.2, and its VSS drop
comes from the drop map above.

CI
--

``.ci/run`` with HOME unset, in a clean clone of commit 9b70d86, passed 24 steps
and failed none in 23 minutes 19 seconds. Its ECO round built ECO 2 with every
check of the new shapes passing, its failing runs stopped as above, and
sign-off's frozen check of ECO 2's layout passed 17 of 17 items. The clean build
gave the same DEF digests as the working tree: route-9 913a050c..., ECO 1
878afdba..., ECO 2 17f2b866...

Not run yet
-----------

The record and release runs of release 1.3 (``make signoff`` with
``--record`` and then ``--release``, each in a fresh clone, building and
signing off ``ulrx``, ``ulrx_eco1`` and ``ulrx_eco2``) have not been run. Until
the record run writes the row of ``ulrx_eco2`` into ``runs/signoff.csv``,
sign-off's ``record`` check fails for it. The rule itself was run once with
``SIGNOFF_ARGS="--only lock"`` in the working tree of commit 8ec2ab6, which is
no sign-off: it printed the three DEF digests above, ran the lock check of all
three configurations (SIGNOFF PARTIAL each) and then all eight project checks on
ECO 2's layout, which passed, in 12 minutes 24 seconds with exit 0.
