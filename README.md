# Merapi-ULRX

Merapi-ULRX is the uplink MMSE-IRC equalizer and soft demapper of an O-RAN
distributed-unit accelerator. It expands block-floating-point IQ samples of 8
receive antennas, factors each 4-PRB bundle's interference-plus-noise covariance
and layer Gram matrix by square-root-free LDL to form MMSE-IRC weights for up to
4 layers, equalizes every resource element over 8 lanes, and sends
SINR-scaled max-log LLRs (QPSK to 256QAM) to the LDPC decoder. It is one flat
level, `ulrx`, in ASAP7 at 1.4 GHz, with 24 SRAM macros and an L-shaped
outline around the accelerator's SRS and PRACH block.

![Routed layout of release 1.0](doc/layout.png)

The picture is drawn from the routed DEF by `scripts/layout_picture.py`
(`make image`): standard cells coloured by unit, every memory outlined and
named, I/O pins as ticks on their edges, fill left out.

**Release 1.0 is built but not signed off.** The layout of run route-8 passed
the whole sign-off command from a clean checkout (SIGNOFF PASS, 28 checks
passed, 6 not applicable) and every project check, and the command's
`--release` run on a second clean checkout passed too (SIGNOFF PASS, 29 checks
passed, 5 not applicable, the figures equal to the record). One item stays open
in `signoff/pending`: the design review found that a core reset takes the input
ready outputs and `m_llr_tvalid` low one edge after the logic behind them
enters reset (`reset_ports`, finding C-11), which the requirements forbid. Its
fix is an RTL change that needs a new layout and sign-off. The release is the
commit that adds this README; commits after `2da021e` change no input of
synthesis, layout or sign-off, so its build is the one judged here.

## Targets and results

Figures come from the release run: `make signoff` in a fresh clone of commit
`2da021e` with an empty build folder, which rebuilt layout route-8 byte for byte
and ran the whole sign-off command with `--record` and then every project check
(record `runs/signoff-release.rst`, figures in `runs/signoff.csv`). Commits
after `2da021e` change no input of synthesis, layout or sign-off; the views fix
of commit `ab3d026` was pulled into the clone before its project checks ran.
Timing is sign-off's, on extracted parasitics with 5% OCV, 10% on the
typical-only SRAM views (so memory paths are estimates) and the specification's
uncertainty.

| Target | Specification | Result (release run) | Measured by |
|---|---|---|---|
| Setup, func | 714 ps at SS | +7.6 ps SS, +95.6 TT, +143.0 FF; TNS 0 | sign-off `slack` |
| Hold, func | 8 ps uncertainty, and +5 ps margin for the chip's flat timing | +29.7 ps SS, +17.0 TT, +10.0 FF | sign-off `slack` |
| Setup and hold, shift | 10 ns | setup +187.6 ps SS, +331.9 TT, +413.3 FF; hold as func | sign-off `slack` |
| Port skew | 5% of the period | 10.2 ps SS, 11.5 TT, 12.5 FF of 35.7 (1,099 port registers) | sign-off `clocks` |
| Clock skew, core | 60 ps at every corner | 39.5 ps SS, 24.0 TT, 23.6 FF | `scripts/check_clock.tcl` |
| Insertion delay, core | 360 to 380 ps at SS | 361.8 ps (sign-off's mean 364.8 ps SS, 271.2 TT, 217.5 FF) | `scripts/check_clock.tcl` |
| Static IR drop | 3% per rail | 1.71% VDD (11.9 mV), 1.43% VSS (10.0 mV) | sign-off `ir` |
| Power | (no limit) | 183.6 mW (135.6 mW of it macros, estimated) on the workload at TT | sign-off `power` |
| Throughput | 350 M RE/s (one RE in 4 cycles), 275 needed | 350.1 M RE/s on the workload; 256QAM at 4 layers on every carrier at exactly 4 cycles an RE | bench runs workload and qam256 |
| Latency, read to first LLR | 15 cycles | 14, 15 with a pair-3 stall | design assertion in every bench run |
| LLR credit | no credit wait at full rate | none in any run; fires on a 13-beat copy | design assertion, bench run qam256 |
| SLVT share | 32% of instances | 10.3% of 127,941 | `scripts/vt_share.py` |
| Starting utilization | 58% of the L | 58.0% (58.9% placed) | `scripts/check_floorplan.py` |
| Outline | 84,707 um2 bounding box | 84,706 um2 (229.50 x 369.09 um) | sign-off `goals` |
| Scan | 16 chains | 15 core chains of 1,265 or 1,266 flops, 1 APB chain of 485; every chain shifts | `scripts/check_floorplan.py`, `make scan-shift` |
| Clock trunks on M6/M7 | no trunk wire below M6 | met | `scripts/check_rules.py` |
| Pin-dense cells padded | every cell with 6 or more signal pins | 23,086 cells, all padded | `scripts/check_rules.py` |
| Reserved M6/M7 tracks, notch | no shape | none | `scripts/check_rules.py` |
| Router violations, DRC | 0 | 0; sign-off DRC 0 (171 of 851 windows; 93,546 markers in 14 rules that stock blocks break too, not judged) | router, sign-off `drc` |
| LVS, equivalence, gate-level simulation | pass | pass: LVS 0 shorts and 0 opens of 140,654 nets; 19,469 registers proved equal; every bench run on both netlists from four starts | sign-off `lvs`, `equiv`, `gatesim` |
| Equivalence of the routed netlist to the RTL | proved, unknowns as values | proved, exit 0 (release run); a copy with one gate changed is found different, exit 1 (route-8a) | `make equivalence` |
| Control outputs after reset | never unknown | none unknown in 4,039 checks | `make xcheck` |
| Ports during a core reset | no transfer while the logic behind the port is in reset | **missed**: the ready outputs and `m_llr_tvalid` fall one edge late (design review C-11), pending as `reset_ports` | reasoning, not yet a test |
| Coverage | 90% | 99.5% of lines, 98.8% of branches | sign-off `coverage` |
| Mutants | the bars | 96.7%, 95.0% in control logic | sign-off `mutants` |
| Hand-off views | agree with the layout | pass: outline, notch, 765 pins and every reserved track of the LEF; Liberty arcs within 1.2 ps of routed timing at every corner | `make check-views` |
| Cells | about 85,000 planned; the size bar is the lock's | 105,196 after synthesis | sign-off `size` |

The size bar of the sign-off command comes from the locked limit `cells =
170000`, set at twice the estimate because synthesis settings alone move the
count by half; the planned size of about 85,000 cells stands in the
specification, and the first synthesis set the size that the plan now
records. Flat timing across a hierarchy does not apply: the block is one
level.

## Closed and open

Closed: the specification and its reviews (`doc/`), the bit-exact reference
model and its accuracy measurement, the whole RTL at full size, the testbench
with its twelve sign-off runs and the full-rate 256QAM run against the model,
constraints for both modes, the layout flow from synthesis through detailed
routing, the ECO stage and the GDS, the hand-off views and their check, the
project's floorplan, scan, Vt, rule, clock, reset, scan-shift and views checks,
the equivalence proof with unknowns compared as values, and the landing checks.
RTL freeze is declared at commit `0e79aeb`; from there an RTL change needs a
reason from a report, a review or a failing test. Three came since, each with
its record: `bf00d67` (failing reset check, `runs/xcheck-tlast.rst`), `e12af2f`
(every array read defined, `runs/equivalence.rst`) and `332c18d` (LLR credit of
14 beats, `runs/throughput-credit.rst` and `runs/qam256-credit.rst`). The
outline is fixed at 229.50 x 369.09 um with a notch of 80.30 x 147.69 um.
Synthesis repeats byte for byte (`runs/synth-repeat.rst`), and the clean
checkout rebuilt layout route-8 byte for byte.

Open, each in `signoff/pending` where it is a miss:

- `reset_ports` (design review C-11): after `rst_n` falls, the synchronized
  reset clears the traffic state at the third core edge, while the registered
  `s_iq_tready`, `s_ch_tready` and `m_llr_tvalid` fall only at that edge, so a
  transfer can complete at the edge that clears the logic behind it. The
  requirements forbid that. The fix, the three port signals gated with the
  synchronized reset, is an RTL change that needs a new layout and sign-off.
  Because this item is open, release 1.0 is not signed off.
- Further findings of the last review (C-01, C-02, C-04, C-06, C-09, C-10,
  C-12) ask for corrections of the specification's text; C-05 (a bundle map
  past its range can write into the half in flight) is not built
  (`doc/design_review.rst`).
- Two mutants survive; both change no output for any input (record
  `runs/mutants-survivors.rst`), so no test can catch them.
- The weight engine is 53,957 cells against the plan's 35,000, so the design is
  105,196 cells against about 85,000.
- The mean insertion delay, 361.8 ps at SS, lies 1.8 ps inside the lower edge
  of its window; the root delay loop adds about 20 ps a buffer.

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
`check`, `equivalence-bad` and `check-views-bad` (each check's failing run).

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
