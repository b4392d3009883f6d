# Merapi-ULRX

Merapi-ULRX is the uplink MMSE-IRC equalizer and soft demapper of an O-RAN
distributed-unit accelerator. It expands block-floating-point IQ samples of 8
receive antennas, factors each 4-PRB bundle's interference-plus-noise covariance
and layer Gram matrix by square-root-free LDL to form MMSE-IRC weights for up to
4 layers, equalizes every resource element over 8 lanes, and sends
SINR-scaled max-log LLRs (QPSK to 256QAM) to the LDPC decoder. It is one flat
level, `ulrx`, in ASAP7 at 1.4 GHz, with 24 SRAM macros and an L-shaped
outline around the accelerator's SRS and PRACH block.

![Routed layout](doc/layout.png)

The routed layout of run route-7 is **signed off**: the whole sign-off run of
commit `4cf64f1` on it gave SIGNOFF PASS (29 checks passed, 5 not applicable),
and the project's own checks pass on the same layout (floorplan, rules, clock,
reset, scan shift, equivalence). That run judged a copy of the layout that
`make final` built; `make signoff` as one target from a clean checkout was not
run end to end, though a clean CI build reproduced the same layout figures.

## Targets and results

Figures come from run route-7: the layout built by `make final` from commit
`3eae8cb` (RTL of commit `bf00d67`), judged by the whole sign-off runs of
commit `4cf64f1` (record `runs/signoff-route7.rst`, figures in
`runs/signoff.csv`) and by the project's own checks on the same layout.
Timing is sign-off's, on extracted parasitics with 5% OCV, 10% on the
typical-only SRAM views (so memory paths are estimates) and the
specification's uncertainty.

| Target | Specification | Result (route-7) | Measured by |
|---|---|---|---|
| Setup, func | 714 ps at SS | +6.0 ps SS, +89.2 TT, +132.8 FF; TNS 0 | sign-off `slack` |
| Hold, func | 8 ps uncertainty | +30.4 ps SS, +17.7 TT, +8.3 FF | sign-off `slack` |
| Setup and hold, shift | 10 ns | setup +241.9 ps SS; hold as func | sign-off `slack` |
| Port skew | 5% of the period | 18.7 ps of 35.7 | sign-off `clocks` |
| Clock skew, core | 60 ps | 50.4 ps SS, 41.1 ps FF | `scripts/check_clock.tcl` |
| Insertion delay, core | 360 to 380 ps at SS | 373.2 ps (sign-off's mean 375.9) | `scripts/check_clock.tcl` |
| Static IR drop | 3% per rail | 1.67% VDD, 1.41% VSS | sign-off `ir` |
| Power | (no limit) | 182.4 mW on the workload at TT | sign-off `power` |
| Throughput | 275 M RE/s | 333.1 M RE/s | bench workload run |
| Latency, read to first LLR | 15 cycles | 14, 15 with a pair-3 stall | design assertion in every bench run |
| SLVT share | 32% of instances | 9.4% of 129,424 | `scripts/vt_share.py` |
| Starting utilization | 58% of the L | 58.2% (59.1% placed) | `scripts/check_floorplan.py` |
| Scan | 16 chains | 15 core chains of 1,260 or 1,261 flops, 1 APB chain of 485; every chain shifts | `scripts/check_floorplan.py`, `make scan-shift` |
| Clock trunks on M6/M7 | no trunk wire below M6 | met (only the via stacks at trunk pins) | `scripts/check_rules.py` |
| Pin-dense cells padded | every cell with 6 or more signal pins | 23,172 cells, all padded | `scripts/check_rules.py` |
| Reserved M6/M7 tracks, notch | no shape | none | `scripts/check_rules.py` |
| Router violations, DRC | 0 | 0; sign-off DRC 0 | router, sign-off `drc` |
| LVS, equivalence, gate-level simulation | pass | pass | sign-off `lvs`, `equiv`, `gatesim` |
| Equivalence of the routed netlist to the RTL | proved | proved, 74 s | `make equivalence` |
| Control outputs after reset | never unknown | none unknown in 4,039 checks | `make xcheck` |
| Coverage | 90% | 99.5% of lines, 98.5% of branches | sign-off `coverage` |
| Mutants | the bars | 96.7%, 95.0% in control logic | sign-off `mutants` |
| Cells | about 85,000 | 106,591 after synthesis | sign-off `size` |

Flat timing across a hierarchy does not apply: the block is one level.

## Closed and open

Closed: the specification and its two reviews (doc/), the bit-exact reference
model and its accuracy measurement, the whole RTL at full size, the testbench
with its twelve runs against the model, constraints for both modes, the layout
flow from synthesis through detailed routing, the ECO stage and the GDS, the
project's floorplan, scan, Vt, rule, clock, reset and scan-shift checks, the
equivalence proof, and the landing checks. RTL freeze is declared at commit
`0e79aeb`; from there an RTL change needs a reason from a report, a review or a
failing test (the one since, commit `bf00d67`, came from the failing reset
check), and the outline is fixed at 229.50 x 369.09 um with a notch of
80.30 x 147.69 um.

Open:

- Throughput: 333.1 M RE/s, against 350 from one RE every 4 cycles. The LLR
  credit loop grew to 14 cycles with the stage added for timing, while the FIFO
  gives 13 beats of credit, so 256QAM stalls once in 14 cycles (325 M RE/s with
  every carrier at 256QAM). A depth of 14 restores 350.1 in a copy; a trial
  layout of it met timing, but its tree came out at 63.6 ps of skew, so it is
  not taken yet (record `runs/throughput-credit.rst`).
- The equivalence proof takes the RTL's 11 reads past an array's end as
  don't-care; none reaches a valid beat in the bench runs, but the RTL does not
  state it (record `runs/equivalence.rst`).
- Two mutants survive; both change no output for any input (record
  `runs/mutants-survivors.rst`), so no test can catch them.
- The weight engine is 57,800 cells against the plan's 35,000, so the design is
  about 106,600 cells against 85,000; the specification's planned size follows
  the synthesis.
- The locked limit `cells = 170000` states twice the requirements' planned
  size as the planned size. It is listed in `signoff/pending` and not changed.
- The skew margin of the tree is small (50.4 ps against 60), and the
  registers alone spread over about 50 ps.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the unit benches, the sign-off command's
function checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the layout
flow at full size through detailed routing and the GDS, a report and gate of
the routed layout against `signoff/pending`, the floorplan, rule and clock
checks, the four-state reset check, the scan shift of every chain, an early
sign-off run on the placed DEF, and the equivalence proof. The last line
counts the steps that passed and failed.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(GDS), `views` (netlist, LEF, Liberty, SPEF, SDC), `bench`, `check`, and
`make signoff`, which builds the layout from a clean checkout to GDS and runs
the whole sign-off command and then every project check (floorplan, rules,
clock, reset, scan shift, equivalence).

The project needs the machine's `signoff` command for sign-off, and the
synthesis, layout, simulation and equivalence programs listed in
`tools/README.rst`, which also says which runs each step. Verilator, OpenROAD,
KLayout, Python 3 with NumPy, Tcl and GNU make do the rest. `build/` holds every
result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), numeric formats, design review, integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | Top-level testbench, macro models, unit benches, generated test cases |
| `model/` | Bit-exact reference model, accuracy measurement, case generator |
| `constraints/` | SDC by mode |
| `flow/` | Layout flow, one script per stage |
| `scripts/` | Project checks |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence programs |
