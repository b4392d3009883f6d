# Merapi-ULRX

Merapi-ULRX is the uplink MMSE-IRC equalizer and soft demapper of an O-RAN
distributed-unit accelerator. It expands block-floating-point IQ samples of 8
receive antennas, factors each 4-PRB bundle's interference-plus-noise covariance
and layer Gram matrix by square-root-free LDL to form MMSE-IRC weights for up to
4 layers, equalizes every resource element over 8 lanes, and sends
SINR-scaled max-log LLRs (QPSK to 256QAM) to the LDPC decoder. It is one flat
level, `ulrx`, in ASAP7 at 1.4 GHz, with 24 SRAM macros and an L-shaped
outline around the accelerator's SRS and PRACH block.

![Routed layout of release 1.1](doc/layout.png)

The picture is drawn from the routed DEF by `scripts/layout_picture.py`
(`make image`): standard cells coloured by unit, every memory outlined and
named, I/O pins as ticks on their edges, fill left out.

**Release 1.1 is signed off.** Release 1.1 closes the two misses of release 1.0: a core
reset now closes `s_iq_tready`, `s_ch_tready` and `m_llr_tvalid` in the cycle
before the edge that clears the logic behind them (design review C-11, so
`signoff/pending` is empty), and a bundle map past its range is refused at
APPLY (C-05). The pipeline table is restated edge by edge (C-01), the RE spread
is measured (C-02), and the core clock tree is placed at 380 ps (C-06). Layout
route-9 passed the whole sign-off command from a clean checkout (SIGNOFF PASS,
28 checks passed, 6 not applicable) and every project check.

The sign-off command's `--release` run on a second fresh clone, of commit
`8925f9e`, which holds the record, rebuilt the same layout byte for byte and gave
SIGNOFF PASS (29 checks passed, 5 not applicable, the record's 19 figures
equal), and `signoff/pending` is empty. What stays open is listed below; none
of it is a miss against a target.

## Targets and results

Figures come from the release run: `make signoff SIGNOFF_ARGS="-j 8 --record"`
in a fresh clone of commit `e45ced8` with an empty build folder, which rebuilt
layout route-9 byte for byte, ran the whole sign-off command and then every
project check (records `runs/signoff-release-1.1.rst` and `runs/route-9.rst`,
figures in `runs/signoff.csv` from commit `8925f9e`). Commits after `e45ced8`
change no input of synthesis or layout; of the sign-off's inputs they change
only that record, which the `--release` run compares with, and the config unit
bench, which CI runs and sign-off does not. Timing is sign-off's, on
extracted parasitics with 5% OCV, 10% on the typical-only SRAM views (so memory
paths are estimates) and the specification's uncertainty.

| Target | Specification | Result (release run) | Measured by |
|---|---|---|---|
| Setup, func | 714 ps at SS | +10.8 ps SS, +103.3 TT, +141.4 FF; TNS 0 | sign-off `slack` |
| Hold, func | 8 ps uncertainty, and +5 ps margin for the chip's flat timing | +25.8 ps SS, +16.8 TT, +9.7 FF | sign-off `slack` |
| Setup and hold, shift | 10 ns | setup +178.4 ps SS, +326.1 TT, +409.7 FF; hold as func | sign-off `slack` |
| Port skew | 5% of the period | 14.0 ps SS, 15.0 TT, 16.9 FF of 35.7 (1,098 port registers) | sign-off `clocks` |
| Clock skew, core | 60 ps at every corner | 51.0 ps SS, 34.2 TT, 27.8 FF | `scripts/check_clock.tcl` |
| Insertion delay, core | 380 ps at SS, within 370 to 390 | 381.5 ps (sign-off's mean 384.1 ps SS, 286.3 TT, 230.2 FF) | `scripts/check_clock.tcl` |
| Minimum port delays | stated for the chip | every input may change at the reference edge, with 13.5 ps or more to spare (APB inputs at FF); every output holds 35.7 ps or more after it at FF | `make port-hold` |
| Static IR drop | 3% per rail | 2.62% VDD (18.3 mV), 1.30% VSS (9.1 mV) | sign-off `ir` |
| Power | (no limit) | 184.1 mW (135.6 mW of it macros, estimated) on the workload at TT | sign-off `power` |
| Throughput | 350 M RE/s (one RE in 4 cycles), 275 needed | 350.1 M RE/s on the workload; 256QAM at 4 layers on every carrier at exactly 4 cycles an RE | bench runs workload and qam256 |
| Latency, read to first LLR | 15 cycles | 14, 15 with a pair-3 stall; 15 in pair3's worst case (QPSK at 4 layers on pair 3) | design assertion in every bench run |
| Last LLR of an RE | 4 cycles after the first, one more a pair-3 stall, two at most | 4 (QPSK at 3 layers) | bench run mods |
| LLR credit | no credit wait at full rate | none in any run; fires on a 13-beat copy | design assertion, bench run qam256 |
| Ports during a core reset | no transfer while the logic behind the port is in reset | met: the ports close after the second edge at which `rst_n` is sampled low, the clear comes at the third; release 1.0 fails the same runs | bench runs core_reset, core_stall |
| Bundle map past its range | refused at APPLY | met: refused with `apb_pslverr`, the slot runs on the previous set; release 1.0 fails the same runs | bench runs cfgchange, registers |
| SLVT share | 32% of instances | 9.8% of 128,049 | `scripts/vt_share.py` |
| Starting utilization | 58% of the L | 58.0% (58.9% placed) | `scripts/check_floorplan.py` |
| Outline | 84,707 um2 bounding box | 84,706 um2 (229.50 x 369.09 um) | sign-off `goals` |
| Scan | 16 chains | 15 core chains of 1,265 or 1,266 flops, 1 APB chain of 485; every chain shifts | `scripts/check_floorplan.py`, `make scan-shift` |
| Clock trunks on M6/M7 | no trunk wire below M6 | met (391 trunk nets) | `scripts/check_rules.py` |
| Pin-dense cells padded | every cell with 6 or more signal pins | 22,765 cells, all padded | `scripts/check_rules.py` |
| Reserved M6/M7 tracks, notch | no shape | none | `scripts/check_rules.py` |
| Router violations, DRC | 0 | 0; sign-off DRC 0 (171 of 851 windows; 83,683 markers in 13 rules that stock blocks break too, not judged) | router, sign-off `drc` |
| LVS, equivalence, gate-level simulation | pass | pass: LVS 0 shorts and 0 opens of 140,760 nets; 19,469 registers proved equal; every bench run on both netlists from four starts | sign-off `lvs`, `equiv`, `gatesim` |
| Equivalence of the routed netlist to the RTL | proved, unknowns as values | proved, exit 0 (release run); a copy with one gate changed is found different, exit 1 (route-8a) | `make equivalence` |
| Control outputs after reset | never unknown | none unknown in 4,039 checks | `make xcheck` |
| Coverage | 90% | 99.5% of lines, 98.8% of branches | sign-off `coverage` |
| Mutants | the bars | 96.7%, 95.0% in control logic; the two survivors of release 1.0 | sign-off `mutants` |
| Hand-off views | agree with the layout | pass: outline, notch, 765 pins and every reserved track of the LEF; Liberty arcs within 0.4 ps of routed timing at every corner | `make check-views` |
| Cells | about 85,000 planned; the size bar is the lock's | 105,465 after synthesis | sign-off `size` |

The size bar of the sign-off command comes from the locked limit `cells =
170000`, set at twice the estimate because synthesis settings alone move the
count by half; the planned size of about 85,000 cells stands in the
specification, and the first synthesis set the size that the plan now
records. Flat timing across a hierarchy does not apply: the block is one
level.

## Closed and open

Closed: the specification and its four reviews (`doc/`), the bit-exact
reference model and its accuracy measurement, the whole RTL at full size, the
testbench with its twelve sign-off runs and the full-rate 256QAM run against the
model, constraints for both modes, the layout flow from synthesis through
detailed routing, the ECO stage and the GDS, the hand-off views and their check,
the port hold budgets, the project's floorplan, scan, Vt, rule, clock, reset,
scan-shift and views checks, the equivalence proof with unknowns compared as
values, and the landing checks. RTL freeze is declared at commit `0e79aeb`; from
there an RTL change needs a reason from a report, a review or a failing test.
Five came since, each with its record: `bf00d67` (failing reset check,
`runs/xcheck-tlast.rst`), `e12af2f` (every array read defined,
`runs/equivalence.rst`), `332c18d` (LLR credit of 14 beats,
`runs/throughput-credit.rst`, `runs/qam256-credit.rst`), and `7001794` with
`300d370` (ports closed at a core reset and the bundle map refused past its
range, review findings C-11 and C-05, `runs/tests-release-1.1.rst` and
`runs/route-9.rst`). The outline is fixed at 229.50 x 369.09 um with a notch of
80.30 x 147.69 um. Synthesis repeats byte for byte (`runs/synth-repeat.rst`),
and the clean checkout rebuilt layout route-9 byte for byte.

Open:

- Review finding D-02: SYMBOLS of 0 or 15 is not refused at APPLY and can hold
  the streams until a core reset. The interface says so; the refusal needs an
  RTL change. D-04 (an APB access at the first two edges of an APB reset) is
  stated but not run. The other findings of the last review are fixed in the
  specification's text (`doc/design_review.rst`).
- The static drop on VDD rose from 1.71% (release 1.0) to 2.62%, within 3%,
  at one spot in the channel between two antenna-buffer banks on the west edge
  (21 cells below 685 mV, at x 20 um, y 154 um); it leaves the chip's grid
  0.38% of the 3%. The spot's cells and the grid there were not analysed
  further.
- The latency assertion's stamps are 6 bits, so an RE in flight for 64 cycles
  or more with `m_llr_tready` high throughout would be checked modulo 64.
- Two mutants survive; both change no output for any input (record
  `runs/mutants-survivors.rst`), so no test can catch them.
- The weight engine is 54,139 cells against the plan's 35,000, so the design is
  105,465 cells against about 85,000.
- Core skew at SS rose from 39.5 ps to 51.0 ps on the new netlist, within 60 ps.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the unit benches, the four-state reset
check, the full-rate 256QAM bench run, the sign-off command's function checks
(`lock`, `design`, `bench`, `coverage`, `mutants`), the layout flow at full size
through detailed routing and the GDS, the hand-off views and their check, a
report and gate of the routed layout against `signoff/pending`, the floorplan,
rule and clock checks, the scan shift of every chain, an early sign-off run on
the placed DEF, and the equivalence proof. The last line counts the steps that
passed and failed.

`make signoff` builds the layout from a clean checkout to GDS, runs the whole
sign-off command (`SIGNOFF_ARGS` passes options such as `-j 8 --record`) and then
every project check: floorplan, rules, clock, reset, scan shift, equivalence,
and the views with their check. It fails if any of them fails.

`make views` writes the hand-off views of the routed block into
`build/flow/views`: the GDS merged with the macros, the netlist with and without
physical-only cells, the LEF abstract, the Liberty models at the slow, typical
and fast corners, the SPEF of each corner and a standalone SDC for each mode.
`make check-views` holds them against the layout. The integration notes
(`doc/integration.rst`) say what each view serves.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(GDS), `image` (the layout picture), `bench` (every bench run in Verilator),
`check`, `port-hold` (the minimum port delays of the routed layout),
`equivalence-bad` and `check-views-bad` (each check's failing run).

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
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence programs |
