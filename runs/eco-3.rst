ECO 3: slots without carrier, the shared-reset window and clock trunks
======================================================================

ECO 3 mends two faults of the channel input and holds every clock trunk to M6
and M7, as 32 gates on the routed layout of ECO 2, with 81 nets routed again and
the three low trunks mended in place (plan, section "ECO 3"). The RTL of release 1.1 stays as it is; the change is
``eco/eco3_rtl.patch`` and ``eco/eco3_bench.patch``, applied after ECO 1's patches
to a copy under ``build/eco3/src``.

Faults
------

A slot whose configuration enables no carrier held its half from its first
channel beat, and the decompressor's empty-slot skip released it only once the
slot's last bundle had left the weight engine. The next slot's IQ found the
half older and open and was discarded: all of it (the stream then held until a
core reset) or its first beats (wrong LLRs for the whole slot). The channel
input now holds no half for such a slot and marks none last-sent.

The flag that records an APB reset shared with a core reset was loaded from
the synchronized APB reset at every edge of the core reset, so only the last
edge counted, and it took in the APB reset after the core reset until a set was
committed, so an APB reset during the reload counted too. The first slot after
a core reset with an early APB reset was lost, and an APB reset during the
reload misframed the output. The flag now accumulates over the edges of the
core reset and is cleared outside it.

Clock trunks
------------

The rule check called a clock net a trunk only if it reached no register, clock
gate or memory. With the class corrected to every clock net that drives a clock
buffer or inverter, whatever else it drives, the check fails on the layout of
ECO 2 (``make eco3-trunks-eco2``, DEF 17f2b866)::

    low trunk clknet_leaf_0_clk: 3 shapes, 2.6 um on M5
    low trunk clknet_leaf_3_clk: 10 shapes, 3.5 um on M4, 6.1 um on M5
    low trunk clknet_leaf_4_clk: 22 shapes, 1.7 um on M2, 5.9 um on M3, 6.8 um on M4, 0.6 um on M5
    FAIL  clock trunks on M6 and M7: 394 routed trunk nets, 24038 shapes below M6 at their pins,
          35 shapes below M6 elsewhere on 3 nets, 1.7 um on M2, 5.9 um on M3, 10.3 um on M4, 9.3 um on M5

Each of the three drives clock buffers and one to six clock gates that the tree
builder raised a level. Route-9 and ECO 1 read the same.

Gate patch
----------

The patched copy synthesizes to 105,875 cells (ECO 1's: 105,869).
``eco/gate_patch.py`` compares it with ECO 2's routed netlist
(``build/eco3/gate_patch.txt``): 4,465 endpoints lie behind the channel input,
8 change (``half_held``, ``last_sent`` and ``mode``, two bits each,
``oldest_half`` and ``reset_together``), and 31 endpoints too large for decision
diagrams within 200,000 nodes rest on 16,384 random words and on the proof. Six
joins and the whole logic of ``oldest_half`` and ``reset_together`` give 32 gates
and no flop. ``reset_together`` loses its enable, and its new register keeps the
routed name.

Decision diagrams of the whole region, as ECO 1's ``eco/difference.py`` builds
them, passed 4,000,000 nodes after 8 minutes. Random words alone found no change
in ECO 1's region, whose change needs a CTRL address decode, so both are used.

Trials of the stage
-------------------

Each trial ran the stage with the patch on ECO 2's database; timing is the
flow's, extracted, at the slow corner.

=============================================== ============ ============ ===========
Trial                                            Setup (ps)   TNS (ps)     Hold (ps)
=============================================== ============ ============ ===========
Gates at the centre of all their pins, as built  -137.6       -591.7       +10.1
SLVT at the next drive                           -74.8        -312.4       +10.1
Drivers and loads, nearest copies of inputs      +3.6         0            +10.1
=============================================== ============ ============ ===========

In the second trial the paths that failed without passing a new gate (to
``s_iq_tready``, -40.4 ps) ran through an INVx2 copy of the core reset whose
net now reached a new gate 30 um away (221 ps of slew), and the worst path
(``mode[1]``, -74.8 ps) through a join placed away from the net it joins. The
third trial places each gate between the drivers of its inputs and the loads
of its output, a join between the driver and loads of its net, and moves 11
inputs to the nearest buffered copy of their signal. A timing repair with every
start cell held read 817 failing endpoints on placement estimates and was not
used.

The stage
---------

``make eco3-final THREADS=8`` on the rebuilt ECO 2 layout first gave the third
trial's layout again (DEF 3665c058...): 32 gates, 89 nets routed again (3 of
them the trunks, held to M6 and M7), 0 router violations, setup +3.63 ps and
hold +10.10 ps in the flow's report, and the rule check passed.

The whole sign-off of ``ulrx_eco3`` on that layout (``signoff run
signoff/ulrx_eco3.toml -j 8``, working tree of commit 04568c9, 58 minutes)
passed 28 checks and failed two::

    FAIL  goals        7 of 8 items passed
            fail nets_rerouted: 98 (at most 90)
    ERROR record       runs/signoff.csv has no row for ulrx_eco3
    SIGNOFF FAIL ulrx_eco3 (not signed off): 28 passed; failed: goals, record

Frozen (6 of 6), equivalence, LVS, DRC (0 violations, 83,824 markers in rules
that stock blocks break too), routing, bench (16 of 16), coverage, mutants
(96.7%, 90.0% in control logic), rtl, gatesim (24 of 24) and the drop (VDD
1.458%, as ECO 2) passed; setup +10.8 / +103.6 / +141.2 ps and hold +25.9 /
+16.8 / +9.7 ps at SS / TT / FF, shift setup +180.2 ps at SS, port skew
18.9 ps, power 184.1 mW.

Nets routed again
-----------------

The goal of at most 90 nets was set from the stage's own list (89 in the
trial). Sign-off counts every net whose wires differ from the start layout, and
a comparison of the two DEFs net by net gives the same count. Four attempts:

========================================================== ============ ==========
Attempt                                                    Stage's list Sign-off
========================================================== ============ ==========
Every net that a gate read or whose loads moved destroyed  89           98
Only the nets of the new cells and moved loads (a net that 84           95
a gate read only before its input moved keeps its wire)
The same, every other net held with setDoNotTouch          84           95
The second, with the three trunks mended in place in a     81 + 3       90
route of their own before the gates go in
========================================================== ============ ==========

The eleven nets beyond the stage's list are neighbours that the detailed router
moves aside to make way, by one track or to another layer (for example
``u_weight_engine._07313_``, from M4 to M2 and M3 over 8 um); the router moves
such wires whatever the net's flag, and the third attempt gave the second's
layout byte for byte. Nine of the eleven lie 31 to 59 um from every new gate and
touch new trunk wire on the same layer: they were pushed aside by the complete
re-route of the three trunks, hundreds of wire pieces each, not by the gates.
The second attempt's layout (DEF a4d12876...) was the one that release 1.4's
first record and release runs below signed, with the miss listed in
``signoff/pending``.

The fourth attempt, from commit d4cbf4d the stage that make runs, keeps each
low trunk's wire but for the pieces below M6 that lie away from its pins (the
rule check's 0.5 um reach): 4 of 132, 12 of 145 and 21 of 136 pieces are cut,
and a detailed route of their own joins the rest on M6 and M7 (5 violations,
then 0) before the gates go in. The ECO route then takes the 81 nets of the new
gates and the moved loads. Six neighbours move: five where a mended trunk
climbs to M6 beside a pin (at about (20.7, 99.0) um on ``clknet_leaf_3_clk``
and (41 to 44, 259 to 262) um on ``clknet_leaf_4_clk``) and one beside the new
gates. Trials of the same stage at 4 threads with the router's seed set to 1 to
6 on the trunks' route gave 86 or 88 nets in the DEF comparison; the stage keeps
the default seed. ``make eco3-final THREADS=8`` gave DEF fd934b6a..., byte for
byte the trial's at 4 threads, with setup +3.63 ps and hold +10.10 ps in the
flow's report as before, and the rule check passed (0 trunk shapes below M6 away
from their pins).

Sign-off of the second attempt
------------------------------

A sign-off run of the checks that the layout moves (``signoff run
signoff/ulrx_eco3.toml -j 6 --only frozen,goals,slack,routing,ir,equiv,power,clocks``,
working tree of commit 2ee54c8, 31 minutes) passed frozen, equiv, slack,
routing, power, ir and clocks; goals failed on ``nets_rerouted`` (95, listed as
open) and on two figures that the checks left out of the run measure::

    fail nets_rerouted: 95 (at most 90) [open: ...]
    SIGNOFF FAIL ulrx_eco3 (not signed off): 7 passed; failed: goals

=============================== =============================== ===============================
Figure                          ECO 2 (working-tree run)        ECO 3, second attempt
=============================== =============================== ===============================
Setup, func, SS / TT / FF       +10.8 / +103.3 / +141.4 ps      +10.8 / +103.6 / +141.2 ps
Hold, func, SS / TT / FF        +25.8 / +16.8 / +9.7 ps         +25.8 / +16.8 / +9.7 ps
Setup, shift, SS / TT / FF      +178.4 / +326.1 / +409.7 ps     +180.1 / +326.0 / +410.0 ps
Port skew                       16.9 ps                         18.9 ps
Static drop, VDD                1.458%                          1.458%
Power, TT                       184.1 mW                        184.1 mW
Cells added, moved, removed     0, 0, 0                         32, 0, 0 (none resized)
Nets routed again               1 (VDD)                         95
=============================== =============================== ===============================

The whole sign-off of this layout came with the record and release runs below.

Record run of the second attempt
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` with HOME unset, in a fresh clone of
commit afdec5d with an empty build folder, 8 checks at a time, built the four
layouts and signed off the four configurations one after the other::

    SIGNOFF PASS ulrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulrx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulrx_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OPEN  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 95 (at most 90) [open: 95 of at most 90: ...]
    SIGNOFF OPEN ulrx_eco3 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_cycles=52462 bench_steady_start_ns=14142 bench_steady_end_ns=37173 bench_re_per_us=350.1 synth_cells=1.0585e+05 die_area_um2=84706 core_area_um2=83418 cell_area_um2=19364 wire_length_um=9.9247e+05 power_mw=184.12 period_ns=0.714 setup_slack_ns=0.010756 hold_slack_ns=0.0097 timed_endpoints=83182 exceptions=9 excepted_endpoints=944 max_delays_ns=10.714

The four layouts were built by 00:10 with the DEF digests of the earlier runs
(route-9 913a050c, ECO 1 878afdba, ECO 2 17f2b866, ECO 3 a4d12876). The
sign-offs ended at 00:44, 01:18, 01:52 and 02:27, and the project's checks on
ECO 3's layout at 02:42. Memory was not logged. ``--record`` wrote the rows of
``ulrx_eco2`` and ``ulrx_eco3`` into ``runs/signoff.csv``; those of ``ulrx``
and ``ulrx_eco1`` came out unchanged.

Every check of ``ulrx_eco3`` passed but ``goals``, which is open on the listed
miss alone: frozen 6 of 6 with 0 changes each, 32 cells added, 0 moved, removed
or resized, drop 1.458% on VDD (10.2 mV) and 1.304% on VSS (9.1 mV) within the
2.0% goal, DRC 0 (83,823 markers in rules that stock blocks break too, not
judged), router violations 0, bench 16 of 16, gatesim 24 of 24, LVS,
equivalence, coverage 99.4% of lines and 98.7% of branches (the skip's two
lines and one branch are new among the uncovered), and mutants 96.7% with
90.0% in control logic (survivors 16, 99 and 100). Sign-off's ``rtl`` check
notes that it is not a full proof: 300 of 61,229 compare points, in the
demapper, rest on 20,000 random cycles (310 for ``ulrx``, 312 for ``ulrx_eco1``
and ``ulrx_eco2``).

Every project check passed on ECO 3's layout in the same run: floorplan and
scan (starting utilization 58.0%, placed 61.0% of the L, 19,469 of 19,469
flops on 16 chains), SLVT 9.9%, rules (394 trunk nets, 0 shapes below M6 away
from their pins, 22,778 pin-dense cells padded, reserved tracks and notch
clear), clock (mean insertion 382.2, 284.0 and 227.7 ps, skew 56.8, 38.3 and
30.6 ps at SS, TT and FF), the four-state reset check (4,039 output checks),
the scan shift of all 16 chains, the proof of the routed netlist against the
patched RTL (EQUIVALENT, exit 0), and the views with their check (Liberty
arcs within 1.0 ps of routed timing at every corner). Before them, the corrected rule check failed
on ECO 2's layout as it must (3 nets, 35 shapes below M6).

Before and after, from the record run's sign-off of both configurations:

=============================== ============================ ============================
Figure                          ECO 2 (``ulrx_eco2``)        ECO 3 (``ulrx_eco3``)
=============================== ============================ ============================
Setup, func, SS / TT / FF       +10.8 / +103.3 / +141.4 ps   +10.8 / +103.6 / +141.2 ps
Hold, func, SS / TT / FF        +25.8 / +16.8 / +9.7 ps      +25.8 / +16.8 / +9.7 ps
Setup, shift, SS / TT / FF      +178.4 / +326.1 / +409.7 ps  +180.1 / +326.0 / +410.0 ps
Port skew, core_clk, SS         16.9 ps                      18.9 ps
Static drop, VDD / VSS          1.458% / 1.304%              1.458% / 1.304%
Power, TT                       184.1 mW                     184.1 mW
Cells placed (fill left out)    128,059                      128,091
Cells added, moved, removed     0, 0, 0                      32, 0, 0 (none resized)
Nets routed again               1 (VDD)                      95
Wire, vias                      991,922 um, 1,259,264        992,472 um, 1,259,846
Router violations, DRC          0, 0                         0, 0
Coverage, lines / branches      99.5% / 98.8%                99.4% / 98.7%
Mutants, all / control          96.7% / 95.0%                96.7% / 90.0%
=============================== ============================ ============================

Release run of the second attempt
---------------------------------

``make signoff SIGNOFF_ARGS=--release`` with HOME unset, in a second fresh clone
(of commit 4f48c1a, which adds the record run's rows) with an empty build
folder, 8 checks at a time::

    SIGNOFF PASS ulrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulrx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ulrx_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 95 (at most 90) [open: 95 of at most 90: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL ulrx_eco3 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

A release run takes no pending item, so the listed miss that the record run
showed as open fails ``ulrx_eco3`` here, and ``make signoff`` ends with a
failure. Every other check of the four configurations passed, the record check
passed 19 of 19 in each, and every figure of the four reports equals the
record run's. The run began at 02:42; the sign-offs ended at 03:30, 04:09,
04:49 and 05:27, slower than the record run's because the bench targets ran
beside them.

The project's checks on ECO 3's layout then passed again with the record run's
figures, ending at 05:42: floorplan and scan (19,469 of 19,469 flops on 16
chains), SLVT 9.9%, rules, clock (mean insertion 382.2 ps, skew 56.8, 38.3 and
30.6 ps), the four-state reset check (4,039 output checks), the scan shift, the
proof (EQUIVALENT, exit 0) and the views with their check. ``make signoff``
ended with exit 2, from ``ulrx_eco3``'s verdict alone.

Sign-off of the fourth attempt
------------------------------

The whole sign-off of ``ulrx_eco3`` on the fourth attempt's layout
(``signoff run signoff/ulrx_eco3.toml -j 8``, working tree of commit d4cbf4d,
43 minutes, with a CI run of another clone beside it) passed every check::

    PASS  frozen       6 of 6 items passed, 503 s
    PASS  routing      5 of 5 items passed, 1858 s
    PASS  drc          3 of 3 items passed, 2542 s
            note: 83817 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ulrx_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals read ``nets_rerouted pass 90 (at most 90)`` and 32 cells added, 0
moved, removed or resized; routing 0 opens of 140,800 signal nets, 0 shorts and
0 violations; the drop 1.458% on VDD and 1.304% on VSS; bench 16 of 16, gatesim
24 of 24, LVS, equivalence, coverage 99.4% of lines and 98.7% of branches, and
mutants 96.7% with 90.0% in control logic (survivors 16, 99 and 100, as
before). The record check compared the figures with release 1.4's rows, which
the record run wrote from the earlier layout, and found all within their
bounds.

The project's checks on the same layout then passed in the same working tree
(``make -k`` of the checks that ``make signoff`` runs after the sign-off, with
the report, gate and picture, at 4 threads): rules (394 trunk nets, 24,124
shapes below M6 at their pins, 0 elsewhere), clock (mean insertion 381.6,
283.6 and 227.3 ps and skew 54.2, 36.6 and 29.4 ps at SS, TT and FF), the
four-state reset check (4,039 output checks), the scan shift of all 16 chains,
the proof of the routed netlist against the patched RTL (EQUIVALENT, exit 0),
floorplan and scan (19,469 of 19,469 flops on 16 chains), SLVT 9.9%, and the
views with their check (Liberty arcs within 1.0 ps of routed timing at every
corner, ``apb_pslverr`` rise 778.9 and 572.8 ps routed at the typical and fast
corners). The layout picture came out identical to the committed one, and the
flow's report reads setup +3.6 ps and hold +10.1 ps.

Before and after, the second attempt from the record run and the fourth from
the run above:

=============================== ============================ ============================
Figure                          Second attempt (record run)  Fourth attempt (d4cbf4d)
=============================== ============================ ============================
Setup, func, SS / TT / FF       +10.8 / +103.6 / +141.2 ps   +10.8 / +104.0 / +141.5 ps
Hold, func, SS / TT / FF        +25.8 / +16.8 / +9.7 ps      +25.7 / +16.8 / +9.7 ps
Setup, shift, SS / TT / FF      +180.1 / +326.0 / +410.0 ps  +180.2 / +325.6 / +409.6 ps
Port skew, worst corner         18.9 ps                      16.7 ps
Core skew, SS / TT / FF         56.8 / 38.3 / 30.6 ps        54.2 / 36.6 / 29.4 ps
Insertion, SS (mean)            382.2 ps                     381.6 ps
Static drop, VDD / VSS          1.458% / 1.304%              1.458% / 1.304%
Power, TT                       184.1 mW                     184.1 mW
Nets routed again               95                           90
Wire, vias                      992,472 um, 1,259,846        992,475 um, 1,259,763
Router violations, DRC          0, 0                         0, 0
=============================== ============================ ============================

Release 1.4's first record and release runs (above) signed the second
attempt's layout; both were made again on this one (below).

Release 1.4 on the fourth attempt: record run
---------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` with HOME unset, in a fresh clone of
commit 469921a with an empty build folder, 8 checks at a time, built the four
layouts and signed off the four configurations one after the other::

    SIGNOFF PASS ulrx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulrx_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulrx_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ulrx_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run began at 17:03 and built the four layouts by 17:14 with the DEF
digests of the earlier runs (route-9 913a050c, ECO 1 878afdba, ECO 2 17f2b866,
ECO 3 fd934b6a). The sign-offs ended at 17:55, 18:34, 19:11 and 19:56, and the
project's checks on ECO 3's layout at 20:07; ``make signoff`` ended with exit 0.
Memory was not logged. The clone's folder had no copy of the specification's
locked files beside it until ``ulrx_eco2``'s sign-off began, so the lock check
of ``ulrx`` and ``ulrx_eco1`` had nothing to compare and was not applicable;
``signoff run signoff/NAME.toml --only lock`` of both, in the same clone with
its own output folder, then passed 2 of 2 items each. ``--record`` wrote
``ulrx_eco3``'s rows for this layout into ``runs/signoff.csv`` (power 184.122
mW, was 184.124; wire 992,475 um, was 992,472); the rows of the other three
configurations came out unchanged.

Every check of ``ulrx_eco3`` passed with the figures of the working-tree run
above: frozen 6 of 6 with 0 changes each; goals 8 of 8 with 32 cells added, 0
moved, removed or resized and ``nets_rerouted`` 90 (at most 90); setup +10.8 /
+104.0 / +141.5 ps and hold +25.7 / +16.8 / +9.7 ps at SS / TT / FF, shift
setup +180.2 ps at SS; port skew 16.7 ps; drop 1.458% on VDD (10.2 mV) and
1.304% on VSS (9.1 mV); power 184.1 mW; routing 0 opens of 140,800 signal
nets, 0 shorts, 0 violations; DRC 0 (83,817 markers in rules that stock blocks
break too, not judged); bench 16 of 16, gatesim 24 of 24, LVS, equivalence;
coverage 99.4% of lines and 98.7% of branches; mutants 96.7% with 90.0% in
control logic (survivors 16, 99 and 100). Sign-off's ``rtl`` check notes that
it is not a full proof: 300 of 61,229 compare points, in the demapper, rest on
20,000 random cycles.

Every project check passed on ECO 3's layout in the same run: floorplan and
scan (starting utilization 58.0%, 19,469 of 19,469 flops on 16 chains), SLVT
9.9%, rules (394 trunk nets, 24,124 shapes below M6 at their pins, 0
elsewhere, 22,778 pin-dense cells padded, reserved tracks and notch clear),
clock (mean insertion 381.6, 283.6 and 227.3 ps, skew 54.2, 36.6 and 29.4 ps
at SS, TT and FF), the four-state reset check (4,039 output checks), the scan
shift of all 16 chains, the proof of the routed netlist against the patched
RTL (EQUIVALENT, exit 0), and the views with their check (Liberty arcs within
1.0 ps of routed timing at every corner). Before them, the corrected rule check
failed on ECO 2's layout as it must (3 nets, 35 shapes below M6).

Before and after, from the record run's sign-off of both configurations:

=============================== ============================ ============================
Figure                          ECO 2 (``ulrx_eco2``)        ECO 3 (``ulrx_eco3``)
=============================== ============================ ============================
Setup, func, SS / TT / FF       +10.8 / +103.3 / +141.4 ps   +10.8 / +104.0 / +141.5 ps
Hold, func, SS / TT / FF        +25.8 / +16.8 / +9.7 ps      +25.7 / +16.8 / +9.7 ps
Setup, shift, SS / TT / FF      +178.4 / +326.1 / +409.7 ps  +180.2 / +325.6 / +409.6 ps
Port skew, worst corner         16.9 ps                      16.7 ps
Clock skew, sign-off's figure   50.2 ps                      53.1 ps
Static drop, VDD / VSS          1.458% / 1.304%              1.458% / 1.304%
Power, TT                       184.1 mW                     184.1 mW
Cells placed (fill left out)    128,059                      128,091
Cells added, moved, removed     0, 0, 0                      32, 0, 0 (none resized)
Nets routed again               1 (VDD)                      90
Wire, vias                      991,922 um, 1,259,264        992,475 um, 1,259,763
Router violations, DRC          0, 0                         0, 0
Coverage, lines / branches      99.5% / 98.8%                99.4% / 98.7%
Mutants, all / control          96.7% / 95.0%                96.7% / 90.0%
=============================== ============================ ============================

Release 1.4 on the fourth attempt: release run
----------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` with HOME unset, in a second fresh clone
(of commit cea19a4, which adds the record run's rows) with an empty build
folder, 8 checks at a time::

    SIGNOFF PASS ulrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulrx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ulrx_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 507 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ulrx_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run began at 19:58, ten minutes before the record run's project checks
ended, and built the four layouts by 20:11 with the same DEF digests. The
sign-offs ended at 20:53, 21:40, 22:27 and 23:19, and the project's checks
on ECO 3's layout at 23:29; ``make signoff`` ended with exit 0. The lock
check passed (2 of 2) and the record check passed (19 of 19) in each
configuration. Every figure of the four reports equals the record run's, but
the bench's wall time in simulation (``rtl_simulation_s``). Every project check on ECO 3's layout passed again with the record run's
figures: the corrected rule check failed on ECO 2's layout as it must and
passed on ECO 3's (0 trunk shapes below M6 away from their pins), SLVT 9.9%,
clock (mean insertion 381.6 ps, skew 54.2, 36.6 and 29.4 ps), the four-state
reset check (4,039 output checks), the scan shift of all 16 chains (19,469
flops), the proof (EQUIVALENT, exit 0) and the views with their check.

Proof of the routed netlist
---------------------------

``make eco3-equivalence`` first ran out of its 15-minute budget (INCONCLUSIVE,
exit 2, working tree of commit 8571997): the routed netlist keeps the name
``u_channel_in.reset_together$_DFFE_PP_``, while the synthesis stages that guide
the proof know the register as ``reset_together$_DFF_P_``, since it lost its
enable. With the synthesized name given to a copy of the netlist (the gate
patch's report lists the pair), the proof ended EQUIVALENT, exit 0, in about two
minutes (working tree of commit 6ad847f).

Checks of the layout
--------------------

On the layout of the second attempt (working tree of commit 2ee54c8):

- Rule check: passes, 394 routed trunk nets with no shape below M6 away from
  their pins, 22,778 pin-dense cells padded.
- Floorplan and scan: passes; 16 chains of 19,469 flops; SLVT 9.9% of 128,091
  instances.
- Views: ``make eco3-check-views`` passes, Liberty arcs within 1.0 ps of routed
  timing at every corner.
- Port hold budgets (``make eco3-port-hold``): within 3 ps of route-9's at every
  port group, mode and corner (integration notes, "Release 1.4").
- Clock (``make eco3-check-clock``): mean insertion 382.2 ps at SS, skew 56.8,
  38.3 and 30.6 ps at SS, TT and FF (ECO 2: 381.5 ps, 51.0, 34.2 and 27.8 ps),
  with the three trunks routed again on M6 and M7.
- Scan shift of all 16 chains and the four-state reset check (4,039 output
  checks): pass. Flow report and gate: setup +3.6 ps, hold +10.1 ps, every item
  passes.

Tests
-----

The test targets were run in the working tree of commit d4fc8dc; ``make
eco3-model`` passes, with 17 cases matching the model. ``make eco3-bench``: all
13 runs pass on the patched copy. ``make eco3-bench-eco1-rtl``: exactly the six
runs that carry a new case of the reset
or slot faults fail on ECO 1's RTL, each on its case::

    mods        FAIL  BENCH FAIL mods: case empty_64qam: IQ beat 258 of case slot 2 accepted before the last channel beat of its slot
    core_reset  FAIL  BENCH FAIL core_reset: case reset_both: LLR beat 0 (case slot 0, beat 0 of its symbol) mismatch
    core_stall  FAIL  BENCH FAIL core_stall: case powerup_apb_first: LLR beat 0 (case slot 0, beat 0 of its symbol) mismatch
    apb_reset   FAIL  BENCH FAIL apb_reset: case reset_reload: IQ beat 101 of case slot 0 accepted after core reset 1 while no half is open
    cfgchange   FAIL  BENCH FAIL cfgchange: case empty_qpsk: IQ beat 66 of case slot 2 accepted before the last channel beat of its slot
    codeblocks  FAIL  BENCH FAIL codeblocks: case reload_cancel: IQ beat 101 of case slot 0 accepted after core reset 1 while no half is open

Three additions followed the first runs, for review findings G-14 and G-01 and
for a reload that an APB reset cancels:

- Case ``empty_iq`` (in the smoke run) sends IQ for two slots without carrier,
  once ahead of the next slot's first channel beat and once after it. The model
  now matches the whole IQ stream to slots by the three rules of "Slot numbers"
  (``match_iq``), and the 15 earlier cases come out of it byte for byte as
  before. The bench fails a run if more than two such beats are accepted before
  the next slot with carriers has sent its first channel beat. The case passes
  on ECO 1's RTL as well, where the slot without carrier holds its half and its
  IQ waits in the same way, so it is not a test of the fix.
- A monitor of half ownership (``tests/eco3/half_monitor.sv``), bound into the
  design in the project's bench runs (``make eco3-bench``,
  ``eco3-bench-eco1-rtl`` and ``eco3-bench-weak``) and never built into the
  sign-off bench, which reads the ports alone, numbers every slot that the
  channel input starts and requires each weight row that the store writes to land in the half
  that its slot holds, and each row that the equalizer reads to come from a half
  held by a slot with carriers. A slot without carrier holds no half, and its
  rows may land in a free half or in one that a newer slot holds, since the
  engine writes them before any row of that slot; in ``empty_iq`` 4 rows of
  slot 3 land in half 1 while slot 4 holds it.
- Case ``reload_cancel`` (in the codeblocks run) has case D's traffic with the
  APB reset first sampled low at APB edges 1, 2 and 1 after ``rst_n`` rises, so
  that the APB reset cancels every reload. For a cancelled reload the bench
  requires that no beat was taken since ``rst_n`` rose, reads STATUS and CTRL at
  0 twenty times with the ports held, applies the set again, and checks the
  next slot whole.

``make eco3-bench-weak``: each of the six weaker copies of the RTL patch fails
every run it names (``empty_slot_last_sent``: cfgchange, mods;
``reset_last_edge``: core_reset, core_stall; ``reset_not_restarted``:
core_reset, core_stall, apb_reset, codeblocks; ``reset_until_commit``:
apb_reset, codeblocks; ``half_start_held``, a slot started on a half that an
older slot holds: workload, mods, core_reset, cfgchange, qam256;
``half_release_iq_done``, a half freed once its IQ is done: every traffic run).
The last two must fail through the ownership monitor, whose message the target
requires. Each new check was also seen to fail once on a scratch change: the
IQ hold check on a decompressor that discards a beat while no half is open,
the model test on a matcher by slot number alone, and the reload checks on a
channel input that takes beats without a committed set and on a reload retried
with the reset values.

CI
--

``.ci/run`` with HOME unset in a clean clone of commit 6ad847f passed 25 steps
and failed the ECO round: the stage's failing run with one trunk left off its
list passed the rule check, since the router holds every trunk to M6 and M7 and
routes a held net's low wire again (an empty list gave the same). From commit
8211265 the failing run also takes the net out of the held nets, and the rule
check then fails on its 3 shapes below M6 (2.6 um on M5). The clean build
repeated the DEF of ECO 3 (a4d12876...) at 4 threads.

The CI of commit b464c7a failed one step, ``eco3_function``: sign-off's design
check found 17 places where ECO 3's bench read signals inside the design (the
check of half ownership), and its mutants check could not build the bench. From
commit fd0ec34 that check is a monitor bound into the design in the project's
bench runs only. ``.ci/run`` with HOME unset in a clean clone of commit 6b0c273
(the fourth attempt's stage) then passed all 26 steps in 91 minutes, and its
clean build repeated the DEF of ECO 3 (fd934b6a...) at 4 threads::

    eco3_tests       pass   4272 s
    eco_round pass
    eco3_function pass
    26 passed, 0 failed

Not run or not met
------------------

- In the record run on the fourth attempt, the lock check of ``ulrx`` and
  ``ulrx_eco1`` was not applicable (nothing to compare beside the clone); it
  passed in separate ``--only lock`` runs of both in the same clone and in the
  release run.
- The rule check takes every trunk shape below M6 within 0.5 um of one of the
  net's pins as pin access, and the plan's rule 1 states the exemption so: the
  via stack into a pin, its pads and a piece that joins two such pins. A probe
  of the fourth attempt's layout (a script outside the project, not a check of
  it) found 6,813 wire pieces below M6 within that reach of trunk pins, none
  longer than 0.65 um, and 19 of them, on 19 trunk nets, on M2 or M3 and at
  most 0.40 um long, that touch two pins of their net (review finding H-01,
  specified). The stack-based exemption that the review proposed was not built.
- Two cells of ECO 2's layout, ``remap7752`` and ``u_channel_in._1484_``, drive
  no load after ECO 3 (nets ``u_channel_in._0165_`` and ``_0755_``), since the
  registers they fed now read the new gates (review finding H-05).
- The reference model does not reproduce the first LLR beats that the fault
  report gave for cases B and D (f4eefd02f80312f9, 0404050502fc0208), whose
  traffic is not known; seeds 0 to 2,000 of the generator were tried. The cases
  check their own traffic against the model, and the tuser of case D's first
  beat after the resets (0x080) matches.
- Case B's window on ECO 1's RTL is about 80 cycles by construction; case A's
  covers all of the next slot's IQ.
- The interface gives no APB edge at which a reload is cancelled rather than
  committed, so the bench reads the outcome from STATUS; that this RTL cancels
  at edges 1 and 2 and commits at 3 to 5 is observed, and ``reload_cancel``'s
  check that at least one reload was cancelled rests on it.
- The ownership monitor covers weight rows, not the SINR store's writes, and
  runs in the project's bench runs only, so sign-off's mutant score is judged
  without it and the four-state runs leave it out. It
  follows the channel input's own held flag, so a half freed too early is
  caught through the read check only. The RTL frees a half once the slot's
  last LLR beat is formed; the beats in the output buffer read no configuration
  again, so nothing differs at the ports from the interface's "until its last
  LLR has left".
- The IQ hold check counts from the next slot's first channel beat at the port,
  while the half opens when that beat leaves the input buffer; the interface
  gives no bound on how long IQ may be held after the half opens.
- The shared-reset flag is unknown at power-up until the synchronized APB reset
  reaches the core; the four-state reset check passes although its own
  power-up breaks the interface's order, because it applies no set.
- The control-logic mutant score fell from 95.0% to 90.0%. The new survivor
  holds ``!any_enabled`` at 0 in the decompressor's ``skip_empty``
  (``ulrx_decompress.sv`` line 225): the empty-slot skip is no longer reached
  once a slot without carrier holds no half, so no input can catch it. The other
  two survivors are release 1.0's (record "Surviving mutants").
