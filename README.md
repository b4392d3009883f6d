# Merapi-ULRX

Merapi-ULRX is the uplink MMSE-IRC equalizer and soft demapper of an O-RAN
distributed-unit accelerator. It expands block-floating-point IQ samples of 8
receive antennas, factors each 4-PRB bundle's interference-plus-noise covariance
and layer Gram matrix by square-root-free LDL to form MMSE-IRC weights for up to
4 layers, equalizes every resource element over 8 lanes, and sends
SINR-scaled max-log LLRs (QPSK to 256QAM) to the LDPC decoder. It is one flat
level, `ulrx`, in ASAP7 at 1.4 GHz, with 24 SRAM macros and an L-shaped
outline around the accelerator's SRS and PRACH block.

![Routed layout of release 1.4: ECO 3 on the layout of release 1.3](doc/layout.png)

The picture is drawn from the routed DEF of ECO 3's layout by
`scripts/layout_picture.py` (`make eco3-image`): standard cells coloured by
unit, every memory outlined and named, I/O pins as ticks on their edges, fill
left out. It differs from release 1.3's picture in 59 of its 410,400 pixels,
where ECO 3's 32 gates stand in the channel input, since no start cell moves.

**Release 1.4 is signed off: `make signoff SIGNOFF_ARGS=--release` in a fresh
clone of commit `cea19a4` gave SIGNOFF PASS for `ulrx`, `ulrx_eco1`,
`ulrx_eco2` and `ulrx_eco3`, and every project check on ECO 3's layout
passed.** Release 1.4 is ECO 3 on the
routed layout of release 1.3 (ECO 2), with the RTL of release 1.1 unchanged and
the change carried by patches in `eco/` (plan section "ECO 3", record
`runs/eco-3.rst`):

- a slot whose configuration enables no carrier no longer keeps its half open,
  which lost or corrupted the next slot's IQ;
- an APB reset counts as shared with a core reset when the core sees it at any
  edge of the core reset and at none after it, which lost the first slot or
  misframed the output;
- every clock net that drives a clock buffer or inverter is a clock trunk,
  whatever else it drives, in the rule check and in the stage, and the three
  such nets that had 27 um of wire on M2 to M5 lose those pieces and are joined
  again on M6 and M7, the rest of their wire kept.

Release 1.4's record run (`make signoff SIGNOFF_ARGS=--record` with HOME
unset, fresh clone of commit `469921a`) gave SIGNOFF PASS for all four
configurations and wrote `ulrx_eco3`'s rows of `runs/signoff.csv` for this
layout (commit `cea19a4`). The release run (`--release`, fresh clone of commit
`cea19a4`) then passed all four with the record check, 30 checks in
`ulrx_eco3` among them the goal of at most 90 nets routed again (90). Both
runs built the four layouts from the clone with the DEF digests 913a050c
(route-9), 878afdba (ECO 1), 17f2b866 (ECO 2) and fd934b6a (ECO 3). The new
bench cases fail on ECO 1's RTL and pass on the patched copy, and the rule
check with the corrected trunk class fails on release 1.3's layout and passes
on ECO 3's.

Release 1.4's first record and release runs (fresh clones of commits `afdec5d`
and `4f48c1a`) signed an earlier ECO 3 layout (DEF a4d12876), whose stage
routed the three trunks again whole and moved 11 neighbouring wires, so that 95
nets were routed again, and gave SIGNOFF OPEN and FAIL for `ulrx_eco3` on that
goal alone; the tree at commit `9582651` still builds that layout (record
`runs/eco-3.rst`).

Release 1.2 (ECO 1: a write to CTRL is refused while SYMBOLS lies outside 1 to
14, ten gates on route-9) and release 1.3 (ECO 2: a VDD M8 strap that takes the
static drop to 1.46%, within the block's share of 2.0%) are signed off as
`ulrx_eco1` and `ulrx_eco2` in release 1.4's record and release runs, as route-9 is as
`ulrx`. Both layouts miss the trunk rule with the corrected class (3 nets,
27.2 um below M6), which ECO 3 mends, and release 1.2 drops 2.62% on VDD, over
the block's share (records `runs/eco-1.rst` and `runs/eco-2.rst`).

## Targets and results

Figures come from release 1.4's release run (fresh clone of commit `cea19a4`,
DEF fd934b6a): the sign-off of `ulrx_eco3` and the project's checks of ECO 3's
layout in the same run, unless the row names another run. Timing is sign-off's, on extracted parasitics with
5% OCV, 10% on the typical-only SRAM views (so memory paths are estimates) and
the specification's uncertainty.

| Target | Specification | Result (ECO 3 layout, release run of commit `cea19a4`) | Measured by |
|---|---|---|---|
| Setup, func | 714 ps at SS | +10.8 ps SS, +104.0 TT, +141.5 FF; TNS 0 | sign-off `slack` |
| Hold, func | 8 ps uncertainty, and +5 ps margin for the chip's flat timing | +25.7 ps SS, +16.8 TT, +9.7 FF | sign-off `slack` |
| Setup and hold, shift | 10 ns | setup +180.2 ps SS, +325.6 TT, +409.6 FF; hold as func | sign-off `slack` |
| Port skew | 5% of the period | 16.7 ps worst of 35.7 (1,098 port registers) | sign-off `clocks` |
| Clock skew, core | 60 ps at every corner | 54.2 ps SS, 36.6 TT, 29.4 FF | `scripts/check_clock.tcl` |
| Insertion delay, core | 380 ps at SS, within 370 to 390 | 381.6 ps (sign-off's mean 384.3 ps SS, 286.4 TT, 230.2 FF) | `scripts/check_clock.tcl` |
| Static IR drop | 3% per rail; the block's share 2.0% from release 1.3 | 1.458% VDD (10.2 mV), 1.304% VSS (9.1 mV) | sign-off `ir`, goal of `ulrx_eco3` |
| Power | (no limit) | 184.1 mW (135.6 mW of it macros, estimated) on the workload at TT | sign-off `power` |
| Throughput | 350 M RE/s (one RE in 4 cycles), 275 needed | 350.1 M RE/s on the workload; 256QAM at 4 layers on every carrier at exactly 4 cycles an RE | sign-off `bench`; bench run qam256 |
| Latency, read to first LLR | 15 cycles | 14, 15 with a pair-3 stall; 15 in pair3's worst case | design assertion in every bench run |
| Ports during a core reset | no transfer while the logic behind the port is in reset | met | bench runs core_reset, core_stall |
| Reset of both domains | the first slot taken whole when the APB domain was in reset at some edge of the core reset, and framing kept when it was not | met in cases C, C at power-up and D, and with reloads that the APB reset cancels | bench runs core_reset, core_stall, apb_reset, codeblocks (`make eco3-bench`, commit `d4fc8dc`) |
| Slot without carrier | no LLRs, its half released at once | met in cases A and B, and with IQ sent for such slots; every weight row lands in its slot's half | bench runs cfgchange, mods, smoke, and in every run of `make eco3-bench` the half-ownership monitor bound into the design (commit `fd0ec34`) |
| Configuration out of range | refused at APPLY | met: SYMBOLS 0 and 15, COUNT 0, FIRST + COUNT above 69 refused with `apb_pslverr`, the slot runs on the previous set | bench runs cfgchange, registers; register unit bench |
| APB reset edge by edge | as the interface states | met: write and APPLY at the first and second edge, access in the first cycle after | bench runs apb_reset, registers |
| SLVT share | 32% of instances | 9.9% of 128,091 | `scripts/vt_share.py` |
| Starting utilization | 58% of the L | 58.0% | `scripts/check_floorplan.py` |
| Outline | 84,707 um2 bounding box | 84,706 um2 (229.50 x 369.09 um), unchanged | sign-off `goals` |
| Scan | 16 chains | 15 core chains of 1,265 or 1,266 flops, 1 APB chain of 485; every chain shifts | `scripts/check_floorplan.py`, `make eco3-scan-shift` |
| Rules | trunks on M6/M7, pin-dense cells padded, reserved tracks and notch clear | met: 394 trunk nets (every clock net that drives a clock buffer or inverter), 0 shapes below M6 away from their pins; 22,778 pin-dense cells padded; no shape on a reserved line or in the notch | `scripts/check_rules.py` |
| Router violations, DRC | 0 | 0; sign-off DRC 0 (83,817 markers in rules that stock blocks break too, not judged) | router, sign-off `drc` |
| LVS, equivalence, gate-level simulation | pass | pass: LVS, 19,469 registers proved equal to the patched synthesis, every bench run on both netlists from four starts | sign-off `lvs`, `equiv`, `gatesim` |
| Equivalence of the routed ECO netlist to the patched RTL | proved, unknowns as values | proved, exit 0 | `make eco3-equivalence` |
| Control outputs after reset | never unknown | none unknown (4,039 output checks) | `make eco3-xcheck` |
| Coverage | 90% | 99.4% of lines, 98.7% of branches | sign-off `coverage` |
| Mutants | the bars | 96.7%, 90.0% in control logic; survivors: release 1.0's two and the unreachable empty-slot skip | sign-off `mutants` |
| Hand-off views | agree with the layout | pass: outline, notch, 765 pins; Liberty arcs within 1.0 ps of routed timing at every corner | `make eco3-check-views` |
| ECO targets | 32 cells added, none moved, removed or resized, at most 90 nets routed again; frozen table | 32 added, 0 moved, removed or resized; 90 nets routed again (81 of the patch, 3 mended trunks, 6 neighbours); frozen 6 of 6 | sign-off `frozen`, `goals` |
| Cells | about 85,000 planned; the size bar is the lock's | 105,851 in the patched synthesis, which serves the patch search and the proof; the layout keeps route-9's netlist with ECO 1's 10 and ECO 3's 32 gates | sign-off `size` |

The four configurations, from release 1.4's release run (commit `cea19a4`):

| Figure | Route-9 (`ulrx`) | ECO 1 (`ulrx_eco1`) | ECO 2 (`ulrx_eco2`) | ECO 3 (`ulrx_eco3`) |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup, func, SS / TT / FF (ps) | +10.8 / +103.3 / +141.4 | +10.8 / +103.3 / +141.4 | +10.8 / +103.3 / +141.4 | +10.8 / +104.0 / +141.5 |
| Hold, func, SS / TT / FF (ps) | +25.8 / +16.8 / +9.7 | +25.8 / +16.8 / +9.7 | +25.8 / +16.8 / +9.7 | +25.7 / +16.8 / +9.7 |
| Setup, shift, SS (ps) | +178.4 | +178.4 | +178.4 | +180.2 |
| Port skew, worst corner | 16.9 ps | 16.9 ps | 16.9 ps | 16.7 ps |
| Static drop, VDD | 2.616% | 2.616% | 1.458% | 1.458% |
| Power, TT | 184.1 mW | 184.1 mW | 184.1 mW | 184.1 mW |
| Cells placed (fill left out) | 128,049 | 128,059 | 128,059 | 128,091 |
| Nets routed again, against the layout before | | 30 | 1 (VDD) | 90 |
| Coverage, lines / branches | 99.5% / 98.8% | 99.5% / 98.8% | 99.5% / 98.8% | 99.4% / 98.7% |
| Mutants, control logic | 95.0% | 95.0% | 95.0% | 90.0% |
| Router violations, sign-off DRC | 0, 0 | 0, 0 | 0, 0 | 0, 0 |

The flow's report of ECO 3's layout (`make eco3-report`, same working tree)
reads setup +3.6 ps and hold +10.1 ps, as route-9's.

The size bar of the sign-off command comes from the locked limit `cells =
170000`, set at twice the estimate because synthesis settings alone move the
count by half; the planned size of about 85,000 cells stands in the
specification. Flat timing across a hierarchy does not apply: the block is one
level.

## Closed and open

Closed: the specification and its six reviews (`doc/`), the bit-exact
reference model and its accuracy measurement, the whole RTL at full size, the
testbench with its twelve sign-off runs and the full-rate 256QAM run against the
model, constraints for both modes, the layout flow from synthesis through
detailed routing, the ECO stage and the GDS, the hand-off views and their check,
the port hold budgets, the project's floorplan, scan, Vt, rule, clock, reset,
scan-shift and views checks, the equivalence proof with unknowns compared as
values, and the landing checks. The RTL stays at release 1.1's content, locked;
ECO 1 changes it only through `eco/rtl.patch` on a copy (record
`runs/eco-1.rst`). Review findings D-02 (SYMBOLS refused), D-04 (the APB reset
edges run) and D-08 (the wrapping map sum run) are closed by ECO 1. ECO 2
brings the static drop within the block's share, and ECO 3 mends the slot
without carrier and the shared-reset window and meets the trunk rule with the
corrected class (records `runs/eco-2.rst`, `runs/eco-3.rst`). The plan's
rule 1 states the trunk rule's pin exemption as the rule check applies it: a
trunk may leave M6 and M7 only within 0.5 um of its pins, for the via stack
into a pin, its pads and a piece that joins two such pins. A probe of ECO 3's
layout (a script outside the project, not a check of it) found 19 trunk nets
that each have one such joining piece, on M2 or M3 and at most 0.40 um long
(review finding H-01, specified).

Open:

- `signoff/pending` is empty. Releases 1.2 and 1.3 miss the trunk rule with the corrected class
  (3 nets, 27.2 um below M6), and release 1.2 drops 2.62% on VDD, over the
  block's share of 2.0%.
- Two cells of ECO 2's layout, `remap7752` and `u_channel_in._1484_`, drive no
  load after ECO 3, since the registers they fed now read the new gates; the
  goal of no cell removed was set before the layout run (review finding H-05,
  open).
- After ECO 3 the shared-reset flag is unknown at power-up until the core has
  seen the synchronized APB reset, so `rst_n` must still be sampled low at a
  core edge after the APB domain's second edge with `apb_presetn` low, as the
  interface states; otherwise the first slot may be taken up either way. The
  four-state reset check passes although its own power-up breaks that order,
  because it applies no set.
- The decompressor's empty-slot skip is no longer reached after ECO 3 and stays
  in the RTL. The half-ownership monitor covers weight rows, not the SINR
  store's writes, and runs in the project's bench runs only: the sign-off bench
  reads the ports alone, so sign-off's mutants are judged without it, and the
  four-state runs (`make eco3-bench-sim4`) leave it out. Case `empty_iq` (IQ for slots without carrier) passes on
  ECO 1's RTL too. The interface gives no APB edge at which a reload is
  cancelled rather than committed, so case `reload_cancel` rests on this RTL's
  observed edges (cancelled at 1 and 2, committed at 3 to 5).
- The reference model does not reproduce the two first LLR beats that the
  report of the slot-without-carrier and reload faults gave (f4eefd02f80312f9
  and 0404050502fc0208), whose traffic is not known; the new cases check their
  own traffic against the model, and the tuser of the reload case matches.
- Sign-off's drop analysis joins each M5 strap's rail vias and its via stacks,
  which stand 4 nm apart, only inside each crossing with an M8 strap and at the
  north end of each stretch, so the stretch north of a crossing is fed from one
  end (record `runs/eco-2.rst`). In metal the strap is one shape. The figures
  that sign-off reports, and that ECO 2 meets, include this.
- The latency assertion's stamps belong to the RTL and are 6 bits, so an RE in
  flight for 64 cycles or more with `m_llr_tready` high throughout would be
  checked modulo 64.
- Two mutants survive on release 1.1's RTL; both change no output for any input
  (record `runs/mutants-survivors.rst`), so no test can catch them. ECO 3 adds a
  third in the decompressor's empty-slot skip, which is no longer reached, so
  the control-logic score of `ulrx_eco3` is 90.0% against 95.0% (record
  `runs/eco-3.rst`).
- The weight engine is 54,139 cells against the plan's 35,000, so the design is
  105,465 cells against about 85,000.
- Core skew at SS is 54.2 ps on ECO 3's layout, within 60 ps (51.0 ps on
  release 1.3's layout).
- Sign-off's `rtl` check, which compares the RTL with its synthesis, notes that
  it is not a full proof: in release 1.4's release run, 300 of 61,229 compare
  points of `ulrx_eco3` (310 of `ulrx`, 312 of `ulrx_eco1` and `ulrx_eco2`), in
  the demapper, rest on 20,000 random cycles. The check passes; the full proof
  of the routed ECO netlist against the patched RTL is `make eco3-equivalence`
  (`make eco-equivalence`, `make eco2-equivalence` for the earlier ECOs), which
  passed in the same run for ECO 3.
- The memory peak of release 1.4's record and release runs was not logged
  (about 33 GB in release 1.2's record run).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the unit benches, the four-state reset
check, the full-rate 256QAM bench run, the sign-off command's function checks
(`lock`, `design`, `bench`, `coverage`, `mutants`) of both configurations, the
layout flow at full size through detailed routing and the GDS, the hand-off
views and their check, a report and gate of the routed layout against
`signoff/pending`, the floorplan, rule and clock checks, the scan shift of every
chain, an early sign-off run on the placed DEF and the equivalence proof, and
for ECO 1 the patched copy, its register unit bench, model and reset checks, the
register unit bench of the bench patch on the frozen RTL (which must fail), the
ECO round through detailed routing with its gate, the proof of the routed ECO
netlist against the patched RTL, and the ECO stage on a moved start cell and on
a gate at the hot spot (which must stop it), and for ECO 2 the patch search, the
stage with the check of its new shapes, the stage on a via stack moved onto a
reserved M6 line and on one added over a signal wire (which must stop it or fail
the check), and sign-off's frozen check of ECO 2's layout, and for ECO 3 the
patched copy, sign-off's function checks of `ulrx_eco3`, every bench run on the
patched copy with the half-ownership monitor (`tests/eco3/half_monitor.sv`)
bound into the design, the six new cases of the faults on ECO 1's RTL (each must fail),
the six weaker copies of the RTL patch in `eco/weak3/` (each must fail its
runs), the
model and reset checks, the rule check on ECO 2's layout (which must fail and
lists the low trunks), the gate patch and its run on a netlist without the
change (which must find nothing), the stage and its runs on a moved start cell
and on a trunk left off the list (which must stop it or fail the rule check),
the proof of the routed netlist against the patched RTL, the rule check, report
and gate of ECO 3's layout, and sign-off's frozen check of it. The rule check no
longer runs on route-9's layout, which the corrected trunk class fails. The
rest of the sign-off of ECO 2 and ECO 3 and their other project checks are left
to `make signoff`. The last line counts the steps that passed and failed.
Run through `.ci/run` with HOME unset in a clean clone of commit `6b0c273`
with an empty build folder, it passed all 26 steps in 91 minutes (71 of them in
ECO 3's tests). The clean build repeated the DEF digests of route-9, ECO 1,
ECO 2 and ECO 3 (913a050c..., 878afdba..., 17f2b866... and fd934b6a...), ECO 3's
at 4 threads. The commits after `6b0c273` change only documents and
`ulrx_eco3`'s rows of `runs/signoff.csv`, which only sign-off's `record` check
reads, and CI does not run that check.

`make signoff` builds the frozen layout and those of ECO 1, ECO 2 and ECO 3
from a clean checkout to GDS, runs the whole sign-off command on `ulrx`,
`ulrx_eco1`, `ulrx_eco2` and `ulrx_eco3` one after the other (`SIGNOFF_ARGS`
passes options such as `--record`, `SIGNOFF_JOBS` the checks at a time, 8 by
default), and then every project check on ECO 3's layout: floorplan and scan,
rules, clock, reset, scan shift, equivalence, and the views with their check. It
fails if any of them fails. Release 1.4's record run took 3 hours 5 minutes
from the clone to the last check: 11 minutes to build the four layouts, 37 to
45 minutes for each configuration and 11 for the project's checks; the release
run took 3 hours 31 minutes (42 to 52 minutes for each configuration). Each
whole run is started at the start of a session.

`make eco-views` writes the hand-off views of release 1.2, those of the ECO's
layout, into `build/eco1/views`: the GDS merged with the macros, the netlist
with and without physical-only cells, the LEF abstract, the Liberty models at
the slow, typical and fast corners, the SPEF of each corner and a standalone
SDC for each mode. `make eco-check-views` holds them against the layout, and
`make views` and `make check-views` do the same for route-9. The integration
notes (`doc/integration.rst`) say what each view serves and what changed.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(GDS), `image` (the layout picture), `bench` (every bench run in Verilator),
`check`, `port-hold` (the minimum port delays of the routed layout),
`equivalence-bad` and `check-views-bad` (each check's failing run); for ECO 1
`eco-src`, `eco-synth`, `eco-difference`, `eco-layout`, `eco-final`,
`eco-bench`, `eco-port-hold` (the minimum port delays of the ECO's layout), and
the failing runs of the ECO's checks: `eco-bench-frozen-rtl` and
`eco-unit-config-frozen-rtl` (the new tests on the frozen RTL),
`eco-bench-weak` (the new bench checks against five weaker copies of the
patched sources, patches in `eco/weak/`), `eco-difference-bad` (the patch search on a netlist
without the change) and `eco-layout-bad` (the ECO stage with a start cell
moved, and with a gate on the VDD hot spot); for ECO 2 `eco2-patch`,
`eco2-layout`, `eco2-final`, `eco2-layout-bad`, `eco2-image`, `eco2-views`,
`eco2-check-views`, `eco2-port-hold`, `eco2-report` and `eco2-gate`, the project
checks `eco2-check-floorplan`, `eco2-check-rules`, `eco2-check-clock`,
`eco2-scan-shift` and `eco2-equivalence`, and `eco2-ir` (the drop analysis of
ECO 1's and ECO 2's layouts with a sign-off power table, and the drop picture); for ECO 3 `eco3-src`,
`eco3-synth`, `eco3-patch`, `eco3-layout`, `eco3-final`, `eco3-bench`,
`eco3-bench-sim4`, `eco3-image`, `eco3-views`, `eco3-check-views`,
`eco3-port-hold`, `eco3-report` and `eco3-gate`, the project checks
`eco3-check-floorplan`, `eco3-check-rules`, `eco3-check-clock`,
`eco3-scan-shift`, `eco3-xcheck` and `eco3-equivalence`, and the failing runs
`eco3-bench-eco1-rtl`, `eco3-bench-weak`, `eco3-trunks-eco2`, `eco3-patch-bad`
and `eco3-layout-bad`.

The project needs the machine's `signoff` command for sign-off, and the
synthesis, layout, simulation and equivalence programs listed in
`tools/README.rst`, which also says which runs each step. Verilator, OpenROAD,
KLayout, Python 3 with NumPy and Pillow, Tcl and GNU make do the rest.
`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), numeric formats, design review, integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | Top-level testbench, macro models, unit benches, generated test cases |
| `model/` | Bit-exact reference model, accuracy measurement, case generator |
| `constraints/` | SDC by mode |
| `flow/` | Layout flow, one script per stage, and the views |
| `scripts/` | Project checks and the layout picture |
| `signoff/` | Sign-off configurations of `ulrx`, `ulrx_eco1`, `ulrx_eco2` and `ulrx_eco3`, locked limits, pending list |
| `eco/` | ECO 1: RTL and bench patches, the patch search, the layout stage, its make rules and design file; ECO 2: the drop spots, the grid patch search, the layout stage and the check of its new shapes, their failing inputs, make rules and the drop picture; ECO 3: RTL and bench patches, weaker copies of the RTL patch, the gate patch search, the layout stage, make rules and design file |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence programs |
