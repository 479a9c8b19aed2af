# Girasol-CHEST

Girasol-CHEST is the uplink MU-MIMO channel estimator of a Wi-Fi 7 access point, one instance per
receive chain and 80 MHz segment. It despreads the HE-LTF tones of a trigger-based PPDU with the P
matrix into up to four user estimates, smooths each estimate three times in one streaming 512-point
transform engine with leakage cancellation between the rounds, and streams the result to the
detector. It is one flat level, `chest`, on ASAP7 with the metal stack cut at M7, clocked at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with ten SRAM macros.

![placed cells by unit](doc/images/units.png)

Release 1.0 after routing, drawn by `make unit-image` (`flow/scripts/unit_image.py` on the final
database of run 13; byte for byte the picture of run 12 pass e): standard cells coloured by the unit
of their nearest registers, clock cells grey, the ten macros outlined with their names, the M7 feed
columns faint, and the keep-out hatched at the south-east corner.

## Status

### Release 1.1

Release 1.1 adds register LATENCY_LIMIT at 0x024, STATUS bit 5 LATENCY_OVER and the PARAMETERS
revision field (interface manual, Revisions), made as an ECO on release 1.0's final database.

**Release 1.1 is commit ac0b6ab** (named by its commit; the repository holds no tag). Run 15 is one
`make signoff RELEASE=1 NUM_CORES=8` on a fresh clone of ac0b6ab with `build/` linked to an empty
folder, run once and not resumed (`runs/15_release_1_1_fresh_clone.rst`). It rebuilt release 1.0
and the ECO, every database byte-equal to run 14 pass c's, which was built in another checkout
from the same start, so the ECO stages have been run twice with equal results. Both sign-offs ran
with the release bars: `SIGNOFF PASS chest: 29 passed` and `SIGNOFF PASS chest-eco: 30 passed`
(not applicable: antenna, rebuilt, levels, faults), each record check equal to the committed
`runs/signoff.csv`, and every own check of both releases passed. The release 1.1 configuration
includes the same limits as release 1.0 and freezes release 1.0's ports, pins, pin order, outline,
placement and clock tree, with the swept cells and the added flops listed as exceptions. The
figures below are run 15's, at commit ac0b6ab; later commits leave both builds as they are.

| target | requirement | release 1.1 | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, setup at least +10 ps | +14.8 ps at SS, +123.6 at TT, +169.8 at FF (func); shift +4.808 ns | run 15, sign-off |
| hold | at least +5 ps at SS and FF, both modes | +18.8 ps (SS), +12.4 (TT), +7.0 (FF), func and shift alike | run 15, sign-off |
| ECO size | cells_added at most 540 (1.5 times the estimate of 360) | 393 added, 91 removed | run 15, sign-off goals |
| cells moved | 0 | 0 | run 15, sign-off goals and frozen |
| nets rerouted | recorded | 1,374 | run 15, sign-off goals |
| static IR drop | at most 3% a rail | 2.26% (15.8 mV), as release 1.0 | run 15, sign-off |
| SLVT share | at most 28% | 7.4% of 66,866 cells | run 15, `scripts/check_vt_share.tcl` |
| clock slew, port skew | sign-off limits | 35.6 ps at TT; 32.0 ps | run 15, sign-off |
| layers, keep-out, abstract | nothing above M7, nothing in the keep-out | `make check-gds` and `make check-lef` pass; the LEF is byte-equal to release 1.0's | run 15 |
| scan shift | every chain of the ECO netlist | eight chains of 799 to 826 flops shifted through | run 15, `scripts/check_scan_shift.sh` |
| four-state reset | met | passes on the patched RTL | run 15, `scripts/check_reset_x.sh` |
| function | bench, coverage, mutants | 12 runs pass; lines 100%, branches 99.76%; 28 of 30 mutants and 20 of 20 in control logic; survivor 27 proved equivalent, survivor 20 undecided | run 15, sign-off; `make prove-survivors` |
| power | | 68.82 mW on the workload at TT (release 1.0: 68.80) | run 15, sign-off |

![release 1.1 against release 1.0](doc/images/eco_cells.png)

Release 1.1's cells against release 1.0's, drawn by `make eco-image` from run 14c's final
database, which is byte-equal to run 15's: added cells red, removed cells blue, fillers and decaps
aside.

Open items of release 1.1:

- Mutant 20 of the mutation check (`read_first` stuck at 1 in the sequencer) survives, reasoned
  unobservable but not proved: `make prove-read-first` ends undecided after 600 s. Mutant 27 is
  proved equivalent (`make prove-survivors`, in CI).
- LATENCY_OVER misses a latency of 2^32 cycles or more, which wraps (interface manual, STATUS).
- A comment in `eco/rtl.patch` places the latency comparison on the cycle after the last word; it
  runs in the second cycle after it. The patched RTL drives the ECO's layout, so the comment
  waits for the next RTL change.
- CI is not near 20 minutes on this machine, which is about half as fast as the one that gave
  19 min: 37 min on the landing before run 15, and 46 min 24 s (17 of 17 steps passed) in a local
  run of `.ci/run` on a fresh clone of cef8845 with an empty HOME. The flow to scan stitching is
  24 min of it.

### Release 1.0

**Release 1.0 is commit b052679** (named by its commit; the repository holds no tag). Run 13 is one `make signoff NUM_CORES=8` on a
fresh clone of b052679 with `build/` linked to an empty folder, run once and not resumed: 1 h 38 min
of wall time, exit status 0, `SIGNOFF PASS chest: 29 passed` (not applicable: nothing frozen, no
antenna rules in the kit, no rebuilt view, no hardened sub-block, no planted fault listed), the
record check within its bounds against the committed `runs/signoff.csv` (every figure equal), and
8 of 8 own checks passed. `signoff run signoff/chest.toml --release` on that build then ended
`SIGNOFF PASS chest: 29 passed` with nothing open (`runs/13_one_pass_rebuild.rst`). The figures
below are run 13's sign-off at commit b052679. Later commits leave release 1.0's build as it was:
run 14c rebuilt it from an empty folder with every database byte-equal to run 13's, and
`signoff run signoff/chest.toml --release` passed again (29 passed), as it did in run 15 at
commit ac0b6ab.

| target | requirement | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS | setup +15.6 ps at SS, +123.5 ps at TT, +169.7 ps at FF (func) | run 13, sign-off |
| hold at SS, TT and FF | met | +17.1 ps (SS), +12.9 ps (TT), +7.3 ps (FF), func and shift alike | run 13, sign-off |
| shift mode | met | setup +4.82 ns; hold as in func | run 13, sign-off |
| latency, last tone to `est_last` | at most 15,000 cycles | 14,415 (four users, four symbols) | testbench run workload, run 13 sign-off |
| cells | about 47,000 (estimate) | 62,116 at synthesis at `FFT_WIDTH` 11, the nearest width, which is the planned size (specification, Size); the locked limits keep 94,000, twice the estimate, as the size check's base; 66,906 placed with tree, repair and ECO | run 13, sign-off |
| outline | 1.6:1 from 53% utilization | 245.376 x 153.36 um, 37,631 um2 (the locked goal, met); 54.1% of the core less the keep-out (`make check-floorplan`) | run 13 |
| static IR drop per rail | at most 3% | 2.26% VDD (15.8 mV), 2.12% VSS (14.9 mV), fed at the M7 array of 40 um | run 13, sign-off |
| power | | 68.8 mW on the workload at TT, 48.5 mW of it the macros' stated power (an estimate: typical-only macro views) | run 13, sign-off |
| clock tree | sign-off limits | clock slew 35.6 ps at TT against 60; port-register skew 30.3 ps against 50 | run 13, sign-off |
| no shapes on V7, M8, V8, M9 | none | none, and none in the keep-out (`make check-gds`); the abstract LEF passes `make check-lef` | run 13 |
| DRC, LVS, routing | clean | DRC clean beyond the classes that stock blocks break; LVS by tracing the GDS to the cells' pins, since the kit has no LVS deck; 0 router violations | run 13, sign-off |
| SLVT share of cells | at most 28% | 7.3% of 66,564 cells of the final design (`scripts/check_vt_share.tcl`) | run 13 |
| scan | eight chains, balanced | eight chains of 799 flops, shifted through in simulation of the final netlist | run 13 |
| function | bench, coverage, mutants | 12 runs pass on RTL and on both netlists from random starts; 28 of 30 mutants and 20 of 20 in control logic caught | run 13, sign-off |

Closed: the specification with its size section, the interface manual with integration notes for
the SoC top, the reference model and its cases, the RTL of every unit at full size, the testbench
with twelve runs, the seven-layer platform, constraints for both modes, and every back-end stage as
a script that saves a database: floorplan, scan-flop swap, power grid, placement, scan stitching,
clock trees (with copies of spread clock gates, gated trees balanced against the registers, leaf
buffers beside their registers and clock drivers sized for the slew), repair at SS and FF, global
and detailed routing, fill, the ECO (extraction, func repair on the extracted wires, shift hold at
the reset and scan inputs, routing of the changed nets and their neighbours only, and a last local
hold repair in both modes), OpenRCX extraction with the kit's rules as sign-off reads them, GDS
through the derived layer map and the hand-off views with their LEF check. `make signoff` builds
the level from the checkout to GDS and views, runs the whole sign-off and the project's own checks.

RTL freeze: the RTL of commit d9f7255 was frozen with the outline of 245.376 x 153.36 um (1.6:1,
die area 37,631 um2). One change followed, with the final netlist as its reason: the 18 constant
registers of the cancellation's carry-save words are gone (commit fd183a3, proved by
`make check-cancel-constants` at widths 11 to 14).

Open:

- The commits that runs 10 to 12 name never reached the main line; their final content is
  committed (`runs/runs.rst` says where), but passes 12a to 12d ran versions of the ECO scripts
  that are not kept.
- The clock-gate enables' reset terms are not reached by the four-state check; gate-level runs of
  sign-off from random starts pass, which is the only cover for them.
- The cancellation change is proved by its constant bits and the bench at width 11; an equivalence
  check of the old and new unit timed out and is not claimed.
- Estimates that sign-off names stay estimates: timing and power through the memory macros, whose
  views are typical only (10% derate); DRC on 80 of the die's 400 windows; LVS by tracing metal to
  the cells' pins, since the kit has no LVS deck.
- Hold at FF is +7.3 ps. Flat timing at a top can read hold inside a block a few picoseconds worse
  than the block alone, so the SoC top should time the eight instances flat at FF; this has not
  been tried here.

## Using the repository

Tools: OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its slang reader, SymbiYosys (`sby`) with ABC for the survivor proofs, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and the `signoff` command, which
is the project's sign-off and is required. Only `SIGNOFF PASS` from it is signed off.

| command | result |
|---|---|
| `bash .ci/run` | the integration test: model tests, case check, the proof of the cancellation's constant bits, function sign-off with coverage and mutants, the flow through scan stitching, early sign-off, the floorplan, scan shift, reset and SLVT checks, each own check also shown failing on a planted fault (about 19 minutes on this machine) |
| `make signoff` | the level from the checkout to GDS and the hand-off views, the whole `signoff run signoff/chest.toml`, and the own checks: layers and keep-out on the GDS, the abstract LEF, floorplan and utilization, scan shift through every chain of the final netlist, four-state reset, SLVT share, each also failing on a planted fault; beside it release 1.1 (`make release-1.1`), and after it release 1.1's sign-off and the same own checks on it, with the planted faults of the patched testbench. Release 1.0's sign-off runs while the ECO is built, on the cores that the ECO leaves; `RECORD=1` renews `runs/signoff.csv`, `RELEASE=1` runs both sign-offs with the release bars (`--release`) |
| `make prove-survivors` | the equivalence proof of release 1.1's surviving mutant 27 against the patched RTL; `make prove-survivors-fails` shows the proof ending in a counterexample on the stuck-at-0 mutant, and `make prove-read-first` is the undecided attempt on mutant 20 |
| `make gds` | synthesis to the routed, filled, repaired and extracted GDS under `build/flow` |
| `make views` | the hand-off views under `build/flow/views` (below) |
| `make timing`, `make final-shift` | placed timing in both modes; shift-mode timing of the final design |
| `make unit-image`, `make final-image` | the picture above; the routed layers of the final DEF |
| `make check-cancel-constants` | the SAT proof that the carry-save bits left out of the cancellation's registers are constant at widths 11 to 14 |
| `python3 model/generate_cases.py` | the test cases in `tests/cases` from the reference model |
| `signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants` | function sign-off |
| `make release-1.1` | release 1.1: the patched sources under `build/eco`, their synthesis, the ECO stages on release 1.0's final database, and the final database and views under `build/eco/flow` |
| `make eco-image` | release 1.1 against release 1.0: added cells red, removed cells blue |
| `make eco-bench-fails` | the patched testbench on six planted faults of the patched RTL and on release 1.0's RTL, each of which it must catch |
| `signoff run signoff/chest_eco.toml` | release 1.1's sign-off, with the same limits and a frozen table against release 1.0's final database |

Hand-off views, all built by `make views` from the final database and never committed:

| view | content |
|---|---|
| `chest.lef` | abstract: outline, pins on their sides, VDD and VSS ports on the M7 feed points, the keep-out obstructed on M1 to M7 and V1 to V6, nothing above M7 (`make check-lef`) |
| `chest.gds` | the layout; the memory macros are empty cells, since the kit has no layout for them |
| `chest.v` | netlist of the final layout |
| `chest_ss.lib`, `chest_tt.lib`, `chest_ff.lib` | timing models of the functional mode, each written with its corner's libraries alone and without the ports' driving cell |
| `chest_ss.spef`, `chest_tt.spef`, `chest_ff.spef` | the routed parasitics; the kit has one set of extraction rules, so the three hold one extraction |
| `chest_func.sdc`, `chest_shift.sdc` | the constraints of each mode as signed off |

The memory macros have typical views only, used at every corner with a 10% derate, so every figure
of a path through a macro is an estimate.

`NUM_CORES` (default 8) sets the threads of every stage; results repeat at a fixed thread count
(run 12: two clean builds gave equal databases through global route; run 13: the ECO and final
stages, run twice from one routed database, wrote equal databases).
`build/` holds every result and is never committed. Make rebuilds by file dates, and
`scripts/keep_dates.py` gives each committed file whose content a build has already seen that
build's date, so a new checkout rebuilds only the stages whose inputs changed.

## Documents

- `doc/specification.rst`: processing, memories, number formats, the transform, clocks and resets,
  floorplan, power grid, the schedule and the cycle budget.
- `doc/interface.rst`: ports, registers, collisions, resets and integration notes for the SoC top.
- `doc/design_review.rst`: findings of the plan's reviews and what covers each.
- `eco/`: release 1.1 as patches to the RTL, testbench and reference model of release 1.0, and the
  registers whose next state it changes.
- `runs/runs.rst`: the table of runs and a record of each run that decided something;
  `runs/signoff.csv` holds the figures of the latest whole sign-off.
