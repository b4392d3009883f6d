ECO 1: SYMBOLS outside 1 to 14 refused at APPLY
================================================

ECO 1 closes review finding D-02 on the routed layout of release 1.1
(route-9) without changing its RTL, constraints, flow or bench. The RTL and
bench changes are the patches ``eco/rtl.patch`` and ``eco/bench.patch``, which
``eco/eco.mk`` applies to a copy of the sources, and the layout change is the
stage ``eco/eco1.tcl`` on route-9's final database. Figures are from the record
run unless another run is named: ``make signoff SIGNOFF_ARGS=--record`` with
HOME unset, in a fresh clone of commit 23a73c7 with an empty build folder,
8 checks at a time (the rule's default). The release run
(``SIGNOFF_ARGS=--release``, in a second fresh clone, of commit 29b6f77, at the
same count) gave the same figures; it has a section of its own below.

The frozen layout
-----------------

The record run rebuilt route-9 from the clean checkout before the ECO. Its
final DEF is the file of the release 1.1 runs byte for byte, and the sign-off
of ``ulrx`` read it under that digest:

.. code-block:: text

   913a050cf7d43ca99c8f87a3d580dbce3bf128a86181cc6fb0ef2a918a83832d  release 1.1, build/flow/results/6_final.def
   913a050cf7d43ca99c8f87a3d580dbce3bf128a86181cc6fb0ef2a918a83832d  record run of 1.2, build/flow/results/6_final.def
   878afdba29ff3913a7d45d6f5dbb3ffd0e38dafc2323643449f1bf20d1fb85ae  record run of 1.2, build/eco1/results/6_final.def
   913a050cf7d43ca99c8f87a3d580dbce3bf128a86181cc6fb0ef2a918a83832d  release run of 1.2, build/flow/results/6_final.def
   878afdba29ff3913a7d45d6f5dbb3ffd0e38dafc2323643449f1bf20d1fb85ae  release run of 1.2, build/eco1/results/6_final.def

Tests first
-----------

These runs were made in the working tree of commit 11b9962 (the targets are
in ``eco/eco.mk``), on the ECO's files as the record run built them.

The bench patch alone, on the frozen RTL (``make eco-bench-frozen-rtl``),
fails in the two runs that carry the new SYMBOLS checks, and passes the other
ten and qam256:

.. code-block:: text

   cfgchange      FAIL     0.1 s  BENCH FAIL cfgchange: APPLY of slot 1 with SLOT_CFG SYMBOLS 0 was not refused (at 2349.300 ns, core cycle 3290)
   registers      FAIL     0.2 s  BENCH FAIL registers: SYMBOLS 0: write of 00000001 to CTRL with SLOT_CFG SYMBOLS 0 was not refused (at 17699.300 ns, core cycle 24789)

The register unit bench of the bench patch on the frozen RTL
(``make eco-unit-config-frozen-rtl``) fails 13 of 3,266 checks, the first
``FAIL apply SYMBOLS 0 pslverr: got 0, expected 1``. With the RTL patch, every
bench run passes (sign-off's ``bench`` and ``gatesim`` on ``ulrx_eco1`` in the
record run), and the unit bench, the model's tests and its case check pass
(``make eco-unit-config eco-model``, CI).

The new checks were run against five weaker copies of the patched sources
(``make eco-bench-weak``, patches in ``eco/weak/``). Each fails the run that it
must fail:

.. code-block:: text

   symbols_zero_only (SYMBOLS 15 applied)     registers FAIL: SYMBOLS 15: write of 00000001 to CTRL with SLOT_CFG SYMBOLS 15 was not refused
                                              cfgchange FAIL: APPLY of slot 4 with SLOT_CFG SYMBOLS 15 was not refused
   symbols_14_refused                         registers FAIL, cfgchange FAIL: write of 00000001 to 004 returned apb_pslverr
   symbols_1_refused                          registers FAIL: write of 00000001 to 004 returned apb_pslverr; cfgchange pass
   map_sum_7_bits (FIRST + COUNT wraps)       registers FAIL: FIRST 64 COUNT 64 on enabled carrier 1: ... was not refused
                                              cfgchange FAIL: APPLY of slot 3 with BUNDLE_MAP[0] FIRST 68 COUNT 60 was not refused
   apb_reset_early_assert (registers enter    apb_reset FAIL: access to 00c completing at edge 2 of an APB reset: apb_pready is 0
   the APB reset one edge early)              registers FAIL: access to 004 completing at edge 2 of an APB reset: apb_pready is 0

The D-04 checks (a write and an APPLY at the first and second edge of an APB
reset, an access in the first cycle after it) are in the runs apb_reset and
registers, and the D-08 cases (FIRST 64 with COUNT 64, FIRST 127 with COUNT
127) in registers. On the frozen RTL apb_reset passes, and registers passes the
bundle-map cases before it stops at SYMBOLS 0 (the weaker copy
map_sum_7_bits fails them at 16,379 ns, ahead of the SYMBOLS cases at 17,699
ns); the ECO changes neither behaviour. The RTL agrees with the interface at
every edge: an APPLY at the first or second edge is cancelled, since its
request would rise only at the third edge, which the interface now states
(review finding E-10 adds the case of a core held in reset).

The latency assertion's stamps belong to the RTL (``cycle_stamp``, 6 bits), so
they stay as they are, and the README keeps the item.

The gate patch
--------------

Synthesis of the patched copy gives 105,869 cell instances against 105,489 in
the frozen netlist, so its gates and nets do not match the routed ones by
name, and the patch is found by function (``eco/difference.py``, report
``build/eco1/difference.txt``):

.. code-block:: text

   endpoints in the region: 730
   endpoints whose function changes: 232
   routed nets that feed every changed endpoint: 103
   rectification net: _5524_ (fans out to 461 endpoints, all checked with the patch)
   new function: or of _5524_ and the synthesized net _5640_
   new gates: 10
   loads moved from _5524_ to eco1_g10_y: 2

The changed endpoints are ``apb_pslverr``, the 229 bits of the applied set,
``apply_start`` and ``applied_valid``. The ten gates are the cone of the new
refusal term (AND3, AND5, two AND4, AO32, OR5, three inverters) and the
joining OR2, all RVT. Comparing the frozen synthesized netlist, which has no
change, fails as it must (``make eco-difference-bad``: no endpoint of the
region changes its function).

Layout
------

The ten gates went to x 32.2 to 35.4 um, y 90.9 to 104.1 um, about 55 um from
the VDD hot spot at (20.36, 154.17) um. 341 fillers and decaps gave up their
sites and 346 fill cells were placed again after routing. The legalizer moved
no start cell, 30 nets lost their wires, and the detailed router ended with no
violation. The whole ECO stage takes about a minute at 8 threads.

The stage's own checks were seen to stop it on bad inputs
(``make eco-layout-bad``): a copy of the patch that moves one start cell by a
site after legalization ends with ``eco: 1 start cells moved``, and one that
puts the first new gate on the hot spot ends with ``eco1_g1 lies within the hot
spot's radius``.

The picture of the ECO's layout (``make eco-image``) differs from route-9's in
20 of its 410,400 pixels, all within the box where the ten gates stand; it is
now the README's picture.

Sign-off: record run
--------------------

.. code-block:: text

   SIGNOFF PASS ulrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ulrx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures (ulrx_eco1): bench_cycles=52462 bench_steady_start_ns=14142 bench_steady_end_ns=37173 bench_re_per_us=350.1 synth_cells=1.0584e+05 die_area_um2=84706 core_area_um2=83418 cell_area_um2=19361 wire_length_um=9.9192e+05 power_mw=184.12 period_ns=0.714 setup_slack_ns=0.010757 hold_slack_ns=0.0097 timed_endpoints=83182 exceptions=9 excepted_endpoints=944 max_delays_ns=10.714

Both layouts were built from the clean checkout in under 8 minutes (12:08 to
12:16). ``ulrx`` then took 97 minutes and ``ulrx_eco1`` 85, one after the
other, at 8 checks at a time; the machine's memory in use peaked at about
33 GB of 47. The lock check compared the 28 locked files in both runs. The
figures that ``--record`` wrote to ``runs/signoff.csv`` equal, row for row,
those of release 1.1 for ``ulrx``, and those of an earlier record attempt
(below) for ``ulrx_eco1``.

The goals set from the difference held: 10 cells added, 0 moved, 0 removed,
0 resized and 30 nets routed again. The static drop on VDD is 2.616% (18.31
mV) against route-9's 2.616% in the same record run.

Every project check passed on the ECO's layout in the record run:
floorplan and scan (starting utilization 58.0%, placed 60.9% of the L, 16
chains of 1,266, 1,265 and 485 flops, 19,469 of 19,469 flops stitched), SLVT
9.8% of 128,059 instances, rules (391 trunk nets with no shape below M6 away
from their pins, 22,768 pin-dense cells padded, reserved tracks and notch
clear), clock (mean insertion 381.5, 283.5 and 227.3 ps, skew 51.0, 34.2 and
27.8 ps at SS, TT and FF, as route-9), the four-state reset check (4,039 output
checks over 620 core and 44 APB edges), the scan shift of all 16 chains, the
equivalence of the routed ECO netlist to the patched RTL (exit 0, equivalent),
and the views with their check (Liberty within 1.0 ps of routed timing at every
corner). The whole run, from the clone to the last check, took 3 hours 34
minutes (12:08 to 15:42).

An earlier attempt at this record, on another machine, ran both
configurations side by side at 4 checks each with the project's checks beside
them; the kernel's out-of-memory killer stopped ``ulrx_eco1`` there. The rule
has since run the two configurations one after the other.

Before and after
----------------

============================== ===================== =====================
Figure                         Route-9               ECO 1
============================== ===================== =====================
Cells placed (fill left out)   128,049               128,059
Nets routed again              (none)                30
Router violations              0                     0
Setup, flow's report, SS       +3.6 ps               +3.6 ps
Hold, flow's report, FF        +10.1 ps              +10.1 ps
Mean insertion, SS, TT, FF     381.5, 283.5, 227.3   381.5, 283.5, 227.3
Skew, SS, TT, FF               51.0, 34.2, 27.8      51.0, 34.2, 27.8
SLVT share                     9.8%                  9.8%
apb_pslverr clock-to-output    975.3 ps SS           1,147.2 ps SS
Setup, func, SS                +10.8 ps              +10.8 ps
Setup, func, TT                +103.3 ps             +103.3 ps
Setup, func, FF                +141.4 ps             +141.4 ps
Hold, func, SS                 +25.8 ps              +25.8 ps
Hold, func, TT                 +16.8 ps              +16.8 ps
Hold, func, FF                 +9.7 ps               +9.7 ps
Setup, shift, SS               +178.4 ps             +178.4 ps
Setup, shift, TT               +326.1 ps             +326.1 ps
Setup, shift, FF               +409.7 ps             +409.7 ps
Static drop, VDD               2.616%                2.616%
Power, TT                      184.1 mW              184.1 mW
Port skew                      16.9 ps               16.9 ps
Sign-off DRC                   0                     0
============================== ===================== =====================

The sign-off figures are those of the two configurations in the record run;
route-9's equal those of release 1.1. The ECO's clock figures, SLVT share and
clock-to-output come from the record run's own checks. The flow's report
(``make report``, ``make eco-report``), route-9's clock check, SLVT share and
clock-to-output (``make check-clock``, ``make views check-views``) were run in
the working tree of commit 11b9962 on the layouts of the same content. The
flow's report reads the worst paths of both layouts on the same endpoints.

The hold budgets at the ports of the ECO's layout (``make eco-port-hold``, in
the working tree of commit 11b9962) equal route-9's in the integration notes at
every port group and corner, but for ``apb_prdata[30]`` at FF, +104.7 ps
against +104.8 ps.

Sign-off: release run
---------------------

``make signoff SIGNOFF_ARGS=--release`` with HOME unset, in a second fresh
clone (of commit 29b6f77, the landed commit) with an empty build folder, 8
checks at a time:

.. code-block:: text

   SIGNOFF PASS ulrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ulrx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s      (each configuration)
   PASS  goals        6 of 6 items passed, 0 s        (ulrx_eco1: cells_added 10, cells_moved 0, cells_removed 0, nets_rerouted 30)
   PASS  frozen       6 of 6 items passed, 801 s      (ulrx_eco1: ports, pins, pin_order, outline, placement, clock_tree, 0 changes each)
   drop/VDD  2.6157 % (at most 3), 18.3 mV at clkbuf_leaf_142_clk (20.358, 154.17)
   figures (ulrx_eco1): bench_cycles=52462 bench_steady_start_ns=14142 bench_steady_end_ns=37173 bench_re_per_us=350.1 synth_cells=1.0584e+05 die_area_um2=84706 core_area_um2=83418 cell_area_um2=19361 wire_length_um=9.9192e+05 power_mw=184.12 period_ns=0.714 setup_slack_ns=0.010757 hold_slack_ns=0.0097 timed_endpoints=83182 exceptions=9 excepted_endpoints=944 max_delays_ns=10.714

Both reports mark the run as a release run and list nothing as not run. The
record check, which holds the main figures within 2% of ``runs/signoff.csv``
(a slack within 2% of the period), passed 19 of 19 in both configurations, and
the figures lines of both configurations equal the record run's digit for
digit. The per-corner slacks, coverage (99.5% of lines, 98.8% of branches),
mutants (96.7%, 95.0% in control logic, the same two survivors) and drop equal
the record run's figures above.

The run rebuilt route-9 and the ECO's layout with the digests of the record run
(above). It began at 16:50; both layouts were built by 17:04, ``ulrx``'s
sign-off ended at 18:31 and ``ulrx_eco1``'s at 19:52, and the project's checks
on the ECO's layout ended at 20:08, all of them passing with the record run's
figures: floorplan and scan (19,469 of 19,469 flops on 16 chains), SLVT 9.8%,
rules (391 trunk nets, 22,768 pin-dense cells padded), clock (mean insertion
381.5, 283.5 and 227.3 ps, skew 51.0, 34.2 and 27.8 ps), the four-state reset
check (4,039 output checks), the scan shift of all 16 chains, the equivalence
of the routed ECO netlist to the patched RTL (exit 0, equivalent), and the
views with their check (within 1.0 ps of routed timing at every corner). The
whole run took 3 hours 18 minutes; memory was not logged in this run.

The hand-off views that the release run wrote equal the record run's byte for
byte, but for the merged GDS, whose 1,590 differing bytes all lie in the
modification and access times of its library and 265 structure headers.

Sign-off's ``rtl`` check (the RTL against its synthesis) passes, with the
command's note that it is not a full proof: 660 of 61,229 compare points of
``ulrx_eco1`` (669 of ``ulrx``), in the demapper's LLR registers, rest on 20,000
random cycles. The full proof of the routed ECO netlist against the patched
RTL is ``make eco-equivalence``.
