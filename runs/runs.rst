Runs
====

Each row is one run of the layout flow at full size. Timing is at the slow
corner in functional mode with 5% OCV, 10% on the memories and the clock
uncertainty, on wires estimated from the placement (``estimate_parasitics
-placement``); no row is extracted, and memory timing rests on typical-only
views, so every figure is an estimate. The RTL changed between runs, and the
synthesis column gives the cells of the netlist that each run placed.

=========== ========= ========= ======== ======== ======== ========= ===== ============ ============================
Run         Stage     Synthesis WNS (ps) TNS (ns) Hold     Overflow  DRC   Area (um2)   Record
=========== ========= ========= ======== ======== ======== ========= ===== ============ ============================
place-1     placement 103,611   -508.6   -4,358.6 (no)     (no)      (no)  40,760       place-repair, floorplan-outline
place-2     placement 99,801    -265.8   -375.6   (no)     (no)      (no)  41,876       place-repair
place-3     placement 102,437   -39.3    -5.1     (no)     (no)      (no)  41,606       place-repair
cts-1       tree      102,437   -67.8    -23.9    -218.0   (no)      (no)  42,775       cts-tree
cts-2       tree      102,437   -53.7    -21.4    0.8      (no)      (no)  42,326       cts-tree
cts-6       tree      102,437   -61.6    -22.8    4.6      (no)      (no)  42,254       cts-tree
route-1     route     99,645    -91.3    -61.1    2.0      none      8     (not read)   route-first
route-2     fill, GDS 99,645    -99.9    -43.0    4.9      none      0     42,407       route-first
cts-7       tree      99,645    -85.6    -45.5    2.0      (no)      (no)  42,387       cts-skew
cts-8       tree      99,645    -83.7    -34.9    2.3      (no)      (no)  42,391       cts-skew
route-3     route     99,645    -89.7    -53.3    7.8      none      (no)  (not read)   route-trunks
route-4     eco, fill 99,830    -94.4    -41.5    3.0      none      0     42,824       route-trunks, eco-first
route-5     eco, fill 99,830    -98.6    -41.3    2.8      none      0     42,832       route-trunks, eco-first
route-6     eco, GDS  105,280   +4.5     0        10.1     none      0     43,787       rtl-timing, pdn-banks
route-7     eco, GDS  106,615   -1.9     -0.002   9.9      none      0     43,683       xcheck-tlast, cts-memories
route-8a    eco, GDS  105,196   -8.1     -0.017   9.4      none      0     43,758       qam256-credit, cts-sinks
route-8     eco, GDS  105,196   -9.2     -0.021   9.9      none      0     43,591       cts-sinks, signoff-release
route-9a    route     106,904   (no)     (no)     (no)     (no)      0     (not read)   route-9
route-9     eco, GDS  105,489   -16.2    -0.033   10.0     none      0     43,613       route-9
eco1-1      ECO, GDS  105,869   (no)     (no)     (no)     (no)      0     43,614       eco-1
eco2-1      ECO, GDS  105,869   (no)     (no)     (no)     (no)      0     43,614       eco-2
eco3-t1     ECO       105,875   (no)     (no)     (no)     (no)      0     43,617       eco-3
eco3-t2     ECO       105,875   (no)     (no)     (no)     (no)      0     43,617       eco-3
eco3-1      ECO, GDS  105,875   (no)     (no)     (no)     (no)      0     43,617       eco-3
eco3-2      ECO, GDS  105,875   (no)     (no)     (no)     (no)      0     43,617       eco-3
=========== ========= ========= ======== ======== ======== ========= ===== ============ ============================

Area is the design area that the layout program reports (cells, taps and
memories), for route-2 after the clock tree and for route-4 and route-5 after
the ECO step. The rows route-4 and route-5 give timing after the ECO step on
extracted parasitics, with the memories still on typical-only views. Hold is the worst hold slack, and
the route rows give timing at global route. Overflow counts gcell edges over
their real capacity (77 edges were over the adjusted capacity in both). DRC is
the router's own violation count; the KLayout deck was not run. (no) marks a
figure that the stage does not produce.

In route-2 the project's checks gave: floorplan and scan check pass (starting
utilization 58.7%, placed 60.3%, 16 chains of 1,136 or 1,135 flops and one of
485), SLVT 19.5% after placement and 18.4% after the tree, rule check pass on
the reserved tracks, the notch and the padding of 20,855 pin-dense cells, and
FAIL on the clock trunks: 369 routed trunk nets with 7,475 wire segments below
M6, about 4.7 mm of M4 and M5 against 11.4 mm of M6 and M7.

In route-5, the whole flow from synthesis on the RTL of commit 27088df, the
rule check passed on every rule (no trunk wire below M6 beyond the via stacks
at the trunks' pins), the clock check passed on the extracted layout (mean
insertion 368.3 ps, skew 50.3 ps at the slow corner and 34.5 ps at the fast
one), and SLVT was 15.4% of the instances.

In route-6, the whole flow on the restructured RTL of commit 0e79aeb with the
outline of 229.5 x 369 um and the grid of commit 2fac634 (``make final``, 17
minutes on 8 threads), the flow's report of the extracted layout gave setup
+4.5 ps and hold +10.1 ps at the slow and fast corners, the gate passed every
item, the floorplan check gave a starting utilization of 58.0% (59.0% placed;
regions 43.8, 25.4, 38.2 and 28.1%), the rule check passed every rule, SLVT
was 10.9% of the instances, and the clock check gave skew 56.0 ps slow and
37.3 ps fast but a mean insertion of 354.3 ps, below its window of 360 to 380.

In route-7, the whole flow on the RTL of commit bf00d67 (the LLR tlast flop)
with the clock tree of commit 3eae8cb (``make final``, 6 minutes 22 seconds on
8 threads), the row gives global route as the others do (96 gcell edges over
the adjusted capacity, all with free tracks). After the ECO step the flow's
report of the extracted layout gave setup +4.3 ps and hold +9.5 ps, the gate
passed every item, the floorplan check gave a starting utilization of 58.2%
(59.1% placed; regions 44.2, 23.3, 38.7 and 28.4%), the rule check passed
every rule (23,172 pin-dense cells padded, 334 trunk nets), SLVT was 9.4% of
129,424 instances, and the clock check gave a mean insertion of 373.2 ps with
skew 50.4 ps slow and 41.1 ps fast. A first run of the same RTL with the
earlier tree gave skew 71.2 ps, with the memories clocked up to 423.8 ps (record
cts-memories). Synthesis of this RTL gave 106,615 cells, 1,335 more
than the frozen RTL for one flop (record synth-repeat).

Route-8a and route-8 lay out the RTL of commit 332c18d (LLR credit of 14 beats,
every array read defined), route-8a with the tree script of route-7 and
route-8 with the memories left on the tree (commit 3b027a3). The rows give
global route as the others do (27 and 47 gcell edges over the adjusted
capacity, all with free tracks). After the ECO step the flow's report of the
extracted layout gave setup +1.2 ps and hold +8.5 ps for route-8a, and +5.4 ps
and +10.1 ps for route-8. Route-8a's tree spread its sinks over about 100 ps
at the slow corner, and route-8's clock check gave a mean insertion of
361.8 ps and skew 39.5, 24.0 and 23.6 ps at the slow, typical and fast
corners (record cts-sinks). In route-8 the gate passed every item, the
floorplan check gave a starting utilization of 58.0% (58.9% placed; regions
43.5, 29.1, 37.2 and 27.7%), 15 core chains of 1,265 or 1,266 flops and one of
485, the rule check passed every rule (23,086 pin-dense cells padded), and
SLVT was 10.3% of 127,941 instances. ``make signoff`` in a fresh clone of
commit 2da021e rebuilt the same layout byte for byte (record
signoff-release).

Route-9a lays out the RTL of commit 7001794 (ports cleared by the synchronized
reset and the traffic state one register later) and stops after detailed
routing (+5.0 ps setup and +10.0 ps hold on the flow's estimate after the
route step's repair); its fix could not be told from release 1.0 at the ports
and was replaced. Route-9 lays out the RTL of commit 300d370 (ports gated with
the synchronized reset, bundle map refused past its range) with the root trim
of commit 8742cee. Its row gives global route (15 gcell edges over the adjusted
capacity, all with free tracks); after the ECO step the flow's report gave
setup +3.6 ps and hold +10.1 ps and the gate passed every item, and the clock
check gave a mean insertion of 381.5 ps and skew 51.0, 34.2 and 27.8 ps (record
route-9).

Eco1-1 is ECO 1 on route-9's final database (``make eco-final``, about a
minute at 8 threads after the synthesis of the patched copy and the patch
search). Its synthesis column counts the patched copy's netlist, which serves
only the patch search and the equivalence proof; the layout keeps route-9's
cells and adds ten gates. There is no global route, so the timing columns are
empty; on the extracted layout the flow's report gives setup +3.6 ps and hold
+10.1 ps, the same worst paths as route-9, and the gate passes every item.

Eco2-1 is ECO 2 on ECO 1's final database (``make eco2-final``, about five
minutes at 8 threads with the patch search and the check of the new shapes). It
adds supply metal only, so its synthesis and area columns are ECO 1's, no net is
routed, and the DRC column is sign-off's routing check. On the extracted layout
the stage's own timing report gives setup +3.63 ps and hold +10.10 ps, as ECO 1's.

Eco3-t1 and eco3-t2 are trials of ECO 3's stage on ECO 2's final database
with the patch's 32 gates, at their synthesized sizes and at the SLVT flavour
and next drive; their extracted setup was -137.6 and -74.8 ps (record
"ECO 3"). Eco3-1 is ``make eco3-final`` (about seven minutes at 8 threads after
the synthesis of the patched copy and the gate patch), with the gates between
their drivers and loads and their inputs on the nearest copies: 89 nets routed
again, three of them clock trunks now on M6 and M7, and the stage's timing
report gives setup +3.63 ps and hold +10.10 ps, as ECO 2's. Eco3-2 is the same
target from commit d4cbf4d, where the three low trunks keep their wire but for
the pieces below M6 away from their pins and are joined again on M6 and M7 in a
route of their own (37 pieces cut, 5 router violations, then 0), and the ECO
route takes the 81 nets of the gates and the moved loads; the same timing,
90 nets routed again by sign-off's count against eco3-1's 95. Eco3-2's layout is
the one that release 1.4's record and release runs sign, rebuilt in each fresh
clone to the same DEF (record "ECO 3").
