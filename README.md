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

**Release 1.4 is built and passes the project's checks, but is not yet signed
off.** Release 1.4 is ECO 3 on the routed layout of release 1.3 (ECO 2), with
the RTL of release 1.1 unchanged and the change carried by patches in `eco/`
(plan section "ECO 3", record `runs/eco-3.rst`):

- a slot whose configuration enables no carrier no longer keeps its half open,
  which lost or corrupted the next slot's IQ;
- an APB reset counts as shared with a core reset when the core sees it at any
  edge of the core reset and at none after it, which lost the first slot or
  misframed the output;
- every clock net that drives a clock buffer or inverter is a clock trunk,
  whatever else it drives, in the rule check and in the stage, and the three
  such nets that had 27 um of wire on M2 to M5 are routed again on M6 and M7.

The new bench cases fail on ECO 1's RTL and pass on the patched copy, the rule
check with the corrected trunk class fails on release 1.3's layout and passes on
ECO 3's, and the routed netlist is proved equal to the patched RTL. A sign-off
run of the checks that the layout moves (frozen, equiv, slack, routing, power,
ir, clocks; working tree of commit `2ee54c8`) passed them all with setup
+10.8 ps and hold +9.7 ps at worst, port skew 18.9 ps and VDD drop 1.46%, and
the project's checks on the layout pass (core skew 56.8 ps and insertion
382.2 ps at SS). ECO 3's goal of at most 90 nets routed again is missed: sign-off
counts 95, because the detailed router moves 11 neighbouring wires aside
(`signoff/pending`). The record and release runs of release 1.4, which replace
those of release 1.3, are open.

**Release 1.2 is signed off in its release run.** Release 1.2 is ECO 1 on the
routed layout of release 1.1 (route-9): a write to CTRL is refused while SYMBOLS
lies outside 1 to 14 (review finding D-02), made as ten gates on the routed
database, with the RTL of release 1.1 unchanged and the change carried by
patches in `eco/` (record `runs/eco-1.rst`). In the release run, `make signoff
SIGNOFF_ARGS=--release` with HOME unset in a fresh clone of commit `29b6f77`
with an empty build folder, 8 checks at a time, the frozen configuration `ulrx`
gave SIGNOFF PASS (29 checks passed, 5 not applicable) with every figure equal
to release 1.1, the ECO's configuration `ulrx_eco1` gave SIGNOFF PASS (30 checks
passed, 4 not applicable), both with nothing left open, and every project check
passed on the ECO's layout. The record run before it (`--record`, in a fresh
clone of commit `23a73c7`) had given the same figures. `signoff/pending` is
empty.

Release 1.3 is ECO 2 on the routed layout of release 1.2: the block keeps its
static drop to 2.0% per rail, and release 1.2's VDD hot spot (2.62%) is mended
by a VDD M8 strap at half the mesh's pitch (plan section "Power grid", record
`runs/eco-2.rst`). Its whole sign-off in the working tree of commit `2f1e68d`
passed every check but `record`, with VDD at 1.46% and VSS at 1.30%; its record
and release runs were not run, and those of release 1.4 take their place.

## Targets and results

Figures come from the release run: the ECO's layout as `ulrx_eco1` signed it
off and the project's checks of that layout, in the fresh clone of commit
`29b6f77`; they equal the record run's and `runs/signoff.csv`'s. The commits
after `29b6f77` up to `796c6f8` change only the records, the review and
integration documents and this README; the later ones add ECO 2, which leaves
the route-9 and ECO 1 layouts as they were (the clean build of CI repeats their
DEF digests), and the ECO 2 figures in the table name their run. Timing is
sign-off's, on extracted parasitics with 5% OCV, 10% on
the typical-only SRAM views (so memory paths are estimates) and the
specification's uncertainty.

| Target | Specification | Result (ECO 1 layout, release run) | Measured by |
|---|---|---|---|
| Setup, func | 714 ps at SS | +10.8 ps SS, +103.3 TT, +141.4 FF; TNS 0 | sign-off `slack` |
| Hold, func | 8 ps uncertainty, and +5 ps margin for the chip's flat timing | +25.8 ps SS, +16.8 TT, +9.7 FF | sign-off `slack` |
| Setup and hold, shift | 10 ns | setup +178.4 ps SS, +326.1 TT, +409.7 FF; hold as func | sign-off `slack` |
| Port skew | 5% of the period | 16.9 ps worst of 35.7 (1,098 port registers) | sign-off `clocks` |
| Clock skew, core | 60 ps at every corner | 51.0 ps SS, 34.2 TT, 27.8 FF | `scripts/check_clock.tcl` |
| Insertion delay, core | 380 ps at SS, within 370 to 390 | 381.5 ps (sign-off's mean 384.1 ps SS, 286.3 TT, 230.2 FF) | `scripts/check_clock.tcl` |
| Static IR drop | 3% per rail; the block's share 2.0% from release 1.3 | 2.62% VDD (18.3 mV), route-9 2.62%; ECO 2 1.46% VDD, 1.30% VSS (working-tree run) | sign-off `ir`, goal of `ulrx_eco2` |
| Power | (no limit) | 184.1 mW (135.6 mW of it macros, estimated) on the workload at TT | sign-off `power` |
| Throughput | 350 M RE/s (one RE in 4 cycles), 275 needed | 350.1 M RE/s on the workload; 256QAM at 4 layers on every carrier at exactly 4 cycles an RE | bench runs workload and qam256 |
| Latency, read to first LLR | 15 cycles | 14, 15 with a pair-3 stall; 15 in pair3's worst case | design assertion in every bench run |
| Ports during a core reset | no transfer while the logic behind the port is in reset | met, as in release 1.1 | bench runs core_reset, core_stall |
| Configuration out of range | refused at APPLY | met: SYMBOLS 0 and 15, COUNT 0, FIRST + COUNT above 69 (64 + 64 and 127 + 127 among them) refused with `apb_pslverr`, the slot runs on the previous set; release 1.1 fails the SYMBOLS checks | bench runs cfgchange, registers; register unit bench |
| APB reset edge by edge | as the interface states | met: write and APPLY at the first and second edge, access in the first cycle after | bench runs apb_reset, registers |
| SLVT share | 32% of instances | 9.8% of 128,059 | `scripts/vt_share.py` |
| Starting utilization | 58% of the L | 58.0% | `scripts/check_floorplan.py` |
| Outline | 84,707 um2 bounding box | 84,706 um2 (229.50 x 369.09 um), unchanged | sign-off `goals` |
| Scan | 16 chains | 15 core chains of 1,265 or 1,266 flops, 1 APB chain of 485; every chain shifts | `scripts/check_floorplan.py`, `make eco-scan-shift` |
| Rules | trunks on M6/M7, pin-dense cells padded, reserved tracks and notch clear | missed on this layout once every clock net that drives a clock buffer or inverter counts as a trunk: 3 of 394 trunk nets have 35 shapes (27.2 um) below M6; met on ECO 3's layout (working tree of `2ee54c8`); 22,768 pin-dense cells all padded, no shape on a reserved line or in the notch | `scripts/check_rules.py` |
| Router violations, DRC | 0 | 0; sign-off DRC 0 (83,683 markers in rules that stock blocks break too, not judged) | router, sign-off `drc` |
| LVS, equivalence, gate-level simulation | pass | pass: LVS, 19,469 registers proved equal to the patched synthesis, every bench run on both netlists from four starts | sign-off `lvs`, `equiv`, `gatesim` |
| Equivalence of the routed ECO netlist to the patched RTL | proved, unknowns as values | proved, exit 0 | `make eco-equivalence` |
| Control outputs after reset | never unknown | none unknown | `make eco-xcheck` |
| Coverage | 90% | 99.5% of lines, 98.8% of branches | sign-off `coverage` |
| Mutants | the bars | 96.7%, 95.0% in control logic; the two survivors of release 1.0 | sign-off `mutants` |
| Hand-off views | agree with the layout | pass: outline, notch, 765 pins and every reserved track of the LEF; Liberty arcs within 1.0 ps of routed timing at every corner | `make eco-check-views` |
| ECO targets | 10 cells added, none moved or removed, at most 30 nets routed again | 10 added, 0 moved, 0 removed, 30 nets routed again; frozen table passed | sign-off `frozen`, `goals` |
| Cells | about 85,000 planned; the size bar is the lock's | 105,845 in the patched synthesis, which serves the patch search and the proof; the layout keeps route-9's netlist and adds 10 gates | sign-off `size` |

What ECO 1 changed, against route-9 in the same release run:

| Figure | Route-9 (`ulrx`) | ECO 1 (`ulrx_eco1`) |
|---|---|---|
| Setup, func, SS / TT / FF | +10.8 / +103.3 / +141.4 ps | +10.8 / +103.3 / +141.4 ps |
| Hold, func, SS / TT / FF | +25.8 / +16.8 / +9.7 ps | +25.8 / +16.8 / +9.7 ps |
| Setup, shift, SS / TT / FF | +178.4 / +326.1 / +409.7 ps | +178.4 / +326.1 / +409.7 ps |
| Static drop, VDD | 2.616% | 2.616% |
| Power, TT | 184.1 mW | 184.1 mW |
| Cells placed | 128,049 | 128,059 (10 gates added, fill not counted) |
| Nets routed again | | 30 |
| Router violations | 0 | 0 |
| Slack from the flow's report, extracted | setup +3.6 ps, hold +10.1 ps | setup +3.6 ps, hold +10.1 ps |
| `apb_pslverr` clock-to-output, SS | 975.3 ps | 1,147.2 ps |

The flow's report of both layouts (`make report`, `make eco-report`) and
route-9's clock-to-output (`make check-views`) were run in the working tree of
commit `11b9962`, on layouts of the same content as the release run's; the
ECO's clock-to-output comes from `make eco-check-views` in the release run.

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
edges run) and D-08 (the wrapping map sum run) are closed by ECO 1.

Open:

- Release 1.4 (ECO 3) is not yet signed off. Its record run and release run,
  `make signoff` with `--record` and then `--release` in fresh clones, which
  build and sign off `ulrx`, `ulrx_eco1`, `ulrx_eco2` and `ulrx_eco3` and run
  the project's checks on ECO 3's layout, have not been run; they replace the
  runs of release 1.3, which were not run either. Until the record run writes
  the rows of `ulrx_eco2` and `ulrx_eco3` into `runs/signoff.csv`, sign-off's
  `record` check fails for them. Releases 1.2 and 1.3 miss the trunk rule with
  the corrected class (3 nets, 27.2 um below M6), and release 1.2 drops 2.62%
  on VDD, over the block's share of 2.0%.
- ECO 3's goal of at most 90 nets routed again is missed with 95, listed in
  `signoff/pending`: the goal came from the stage's own list (84 nets), and
  the detailed router moves 11 neighbouring wires aside by a track or a layer,
  which sign-off counts. Three attempts gave 98, 95 and 95 (record
  `runs/eco-3.rst`).
- After ECO 3 the shared-reset flag is unknown at power-up until the core has
  seen the synchronized APB reset, so `rst_n` must still be sampled low at a
  core edge after the APB domain's second edge with `apb_presetn` low, as the
  interface states; otherwise the first slot may be taken up either way. The
  four-state reset check passes although its own power-up breaks that order,
  because it applies no set.
- The decompressor's empty-slot skip is no longer reached after ECO 3 and stays
  in the RTL; no assertion checks that the weight engine never writes a half in
  use (review finding G-01), and no bench case sends IQ for a slot without
  carrier (G-14).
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
- Core skew at SS is 51.0 ps, within 60 ps.
- Sign-off's `rtl` check, which compares the RTL with its synthesis, notes that
  it is not a full proof: in the release run, 660 of 61,229 compare points of
  `ulrx_eco1` (669 of `ulrx`), in the demapper's LLR registers, rest on 20,000
  random cycles, and 312 of `ulrx_eco2` in its working-tree run. The check
  passes; the full proof of the routed ECO netlist against the patched RTL is
  `make eco-equivalence` (`make eco2-equivalence` for ECO 2), which passed in
  the same runs.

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
patched copy, the five new cases on ECO 1's RTL (each must fail), the four
weaker copies of the RTL patch in `eco/weak3/` (each must fail its runs), the
model and reset checks, the rule check on ECO 2's layout (which must fail and
lists the low trunks), the gate patch and its run on a netlist without the
change (which must find nothing), the stage and its runs on a moved start cell
and on a trunk left off the list (which must stop it or fail the rule check),
the proof of the routed netlist against the patched RTL, the rule check, report
and gate of ECO 3's layout, and sign-off's frozen check of it. The rule check no
longer runs on route-9's layout, which the corrected trunk class fails. The
rest of the sign-off of ECO 2 and ECO 3 and their other project checks are left
to `make signoff`. The last line counts the steps that passed and failed.
Run through `.ci/run` with HOME unset in a clean clone of commit `6ad847f`, it
passed 25 steps and failed one in about 51 minutes (32 of them in ECO 3's
tests): in the ECO round the stage's failing run on a trunk passed, because the
router holds every trunk to M6 and M7 whether or not the stage lists it. Commit
`8211265` also takes that net out of the held nets; `make eco3-layout-bad` then
passed, and the steps of the round after it (ECO 3's rule check, report, gate,
proof and frozen check) passed in the same clone's build. The clean build
repeated the DEF digests of route-9, ECO 1, ECO 2 and ECO 3 (913a050c...,
878afdba..., 17f2b866... and a4d12876...). The whole CI has not been run again
after `8211265`.

`make signoff` builds the frozen layout and those of ECO 1, ECO 2 and ECO 3
from a clean checkout to GDS, runs the whole sign-off command on `ulrx`,
`ulrx_eco1`, `ulrx_eco2` and `ulrx_eco3` one after the other (`SIGNOFF_ARGS`
passes options such as `--record`, `SIGNOFF_JOBS` the checks at a time, 8 by
default), and then every project check on ECO 3's layout: floorplan and scan,
rules, clock, reset, scan shift, equivalence, and the views with their check. It
fails if any of them fails. The release run of release 1.2 took 3 hours 18
minutes for two configurations, and each ECO configuration adds about an hour
(59 minutes for `ulrx_eco2` and 60 for `ulrx_eco3` in working-tree runs), so
each whole run is started at the start of a session.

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
