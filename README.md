# Girasol-CHEST

Girasol-CHEST is the uplink MU-MIMO channel estimator of a Wi-Fi 7 access point, one instance per
receive chain and 80 MHz segment. It despreads the HE-LTF tones of a trigger-based PPDU with the P
matrix into up to four user estimates, smooths each estimate three times in one streaming 512-point
transform engine with leakage cancellation between the rounds, and streams the result to the
detector. It is one flat level, `chest`, on ASAP7 with the metal stack cut at M7, clocked at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with ten SRAM macros.

![routed design](doc/images/routed.png)

Run 9 after routing, drawn by `make final-image` (`flow/scripts/image.py` on the final DEF): M2 to
M7 with the power grid's M6 pairs (blue) and seven-strap M7 columns (red), the ten macros as the
lighter blocks, and the keep-out hatched at the south-east corner.

## Status

Signed off: `signoff run signoff/chest.toml`, run whole on the GDS of run 9 (scripts of commit
3ff1afa) with the pending list of this commit, ends `SIGNOFF PASS chest: 29 passed` (five checks
not applicable: nothing frozen, no antenna rules in the kit, no committed views to compare, no
hardened sub-block, no planted fault listed). The figures below come from `RECORD=1 make signoff`
on the same database and scripts, whose record is `runs/signoff.csv`; that run failed only because
two pending rows for a hold miss of run 8 no longer matched anything, and they are removed. The
only pending row left is the locked limits' cell count (below). Margins are thin; see Open.

| target | requirement | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS | setup +1.4 ps at SS, +122 ps at TT, +179 ps at FF (func) | run 9, sign-off |
| hold at SS, TT and FF | met | +1.5 ps (SS), +4.8 ps (TT), +2.0 ps (FF), func and shift alike | run 9, sign-off |
| shift mode | met | setup +4.80 ns; hold as in func | run 9, sign-off |
| latency, last tone to `est_last` | at most 15,000 cycles | 14,415 (four users, four symbols) | testbench run workload |
| cells | about 47,000 (estimate) | 62,673 at synthesis at `FFT_WIDTH` 11, the nearest width; 69,228 placed with tree, repair and ECO | run 9, sign-off |
| outline | 1.6:1 from 53% utilization | 245.376 x 153.36 um, 37,631 um2; 52.9% after the floorplan, 54.3% after placement (`make check-floorplan`) | runs 3 and 9 |
| static IR drop per rail | at most 3% | 2.26% VDD (15.8 mV), 2.14% VSS, fed at the M7 array of 40 um | run 9, sign-off |
| power | | 70.0 mW on the workload at TT, 48.5 mW of it the macros' stated power | run 9, sign-off |
| clock tree | sign-off limits | port-register skew 29 ps against 50; clock slew 59.2 ps at TT against 60 | run 9, sign-off |
| no shapes on V7, M8, V8, M9 | none | none, and none in the keep-out (`make check-gds`) | run 9 |
| DRC, LVS, routing | clean | DRC clean beyond the classes that stock blocks break (80 of 400 windows); LVS by tracing the GDS to the cells' pins, since the kit has no LVS deck; 0 router violations | run 9, sign-off |
| SLVT share of cells | at most 28% | 7.9% of 68,868 cells of the final design (`scripts/check_vt_share.tcl`) | run 9 |
| scan | eight chains, balanced | 802, 802 and six of 801 flops, shifted through in simulation of the final netlist | run 9 |
| function | bench, coverage, mutants | 12 runs pass on RTL and on both netlists from random starts; lines 100%, branches 99.8%; 28 of 30 mutants and 20 of 20 in control logic caught | run 9, sign-off |

Closed: the specification, interface manual with integration notes, the reference model and its
cases, the RTL of every unit at full size, the testbench with twelve runs, the seven-layer
platform, constraints for both modes, and every back-end stage as a script that saves a database:
floorplan, scan-flop swap, power grid, placement, scan stitching, clock trees, repair at SS and FF,
global and detailed routing, fill, the ECO (func repair on extracted wires, shift hold at the reset
and scan inputs, routing again, and a local hold repair at the macros' inputs that routes only the
changed nets), OpenRCX extraction, GDS through the derived layer map and the
hand-off views. `make signoff` builds the level from the checkout to GDS and views, runs the whole
sign-off and the project's own checks. Coverage is part of CI.

RTL freeze: the RTL of commit d9f7255 is frozen, with the outline of 245.376 x 153.36 um
(1.6:1, die area 37,631 um2), where the synthesized cells, taps and macros fill 52.9% of the core
less the keep-out. Later RTL changes need a reason from a report, a review or a failing test.

Open:

- Margins are thin: setup +1.4 ps at SS by sign-off, where the flow's own OpenRCX shows -10.6 ps on
  two paths from the cancellation coefficients through the Booth selects, launched up to 116 ps
  later than they are captured inside the cancellation unit's gated clock; hold +1.5 ps; clock slew
  59.2 ps against 60. The balance of that gated tree is to be improved.
- The ECO's second stage routes the whole design again after its repair, which moves timing by
  several picoseconds from run to run; only the last stage routes locally.
- Eighteen registers of the cancellation's carry-save sums hold constant top bits, which synthesis
  ties; removing them needs the sums restructured, after RTL freeze only with a reason.
- The clock-gate enables' reset terms are not reached by the four-state check; gate-level runs of
  sign-off from random starts pass, which is the only cover for them.
- The locked limits give 94,000 as the planned cell count, twice the requirements' 47,000; the item
  stands in `signoff/pending`. The outline is for the locked limits to take up at RTL freeze.

## Using the repository

Tools: OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its slang reader, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and the `signoff` command, which
is the project's sign-off and is required. Only `SIGNOFF PASS` from it is signed off.

| command | result |
|---|---|
| `bash .ci/run` | the integration test: model tests, case check, function sign-off with coverage and mutants, the flow through scan stitching, early sign-off, the floorplan, scan shift, reset and SLVT checks, each own check also shown failing on a planted fault |
| `make signoff` | the level from the checkout to GDS (about 75 minutes on 8 threads: runs 7 to 9), the hand-off views, the whole `signoff run signoff/chest.toml`, and the own checks: layers and keep-out on the GDS, floorplan and utilization, scan shift through every chain of the final netlist, four-state reset, SLVT share, each also failing on a planted fault; `RECORD=1` renews `runs/signoff.csv` |
| `make gds` | synthesis to the routed, filled, repaired and extracted GDS under `build/flow` |
| `make views` | GDS, abstract LEF, Liberty at SS and at FF (each written with its corner alone), netlist, SPEF and SDC under `build/flow/views` |
| `make timing`, `make final-shift` | placed timing in both modes; shift-mode timing of the final design |
| `python3 model/generate_cases.py` | the test cases in `tests/cases` from the reference model |
| `signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants` | function sign-off |

`NUM_CORES` (default 8) sets the threads of every stage; results repeat at a fixed thread count.
`build/` holds every result and is never committed. Make rebuilds by file dates, and
`scripts/keep_dates.py` gives each committed file whose content a build has already seen that
build's date, so a new checkout rebuilds only the stages whose inputs changed.

## Documents

- `doc/specification.rst`: processing, memories, number formats, the transform, clocks and resets,
  floorplan, power grid, the schedule and the cycle budget.
- `doc/interface.rst`: ports, registers, collisions, resets and integration notes for the SoC top.
- `doc/design_review.rst`: findings of the plan's reviews and what covers each.
- `runs/runs.rst`: the table of runs and a record of each run that decided something;
  `runs/signoff.csv` holds the figures of the latest whole sign-off.
