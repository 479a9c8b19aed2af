# Girasol-CHEST

Girasol-CHEST is the uplink MU-MIMO channel estimator of a Wi-Fi 7 access point, one instance per
receive chain and 80 MHz segment. It despreads the HE-LTF tones of a trigger-based PPDU with the P
matrix into up to four user estimates, smooths each estimate three times in one streaming 512-point
transform engine with leakage cancellation between the rounds, and streams the result to the
detector. It is one flat level, `chest`, on ASAP7 with the metal stack cut at M7, clocked at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with ten SRAM macros.

![placed cells by unit](doc/images/units.png)

Release 1.2 after routing, drawn by `make unit-image` (`flow/scripts/unit_image.py` on the final
database of run 16): standard cells coloured by the unit of their nearest registers, clock cells
and the spare groups grey, the ten macros outlined with their names, the M7 feed columns faint,
and the keep-out hatched at the south-east corner.

## Status

### Release 1.2

Release 1.2 is revision 1, release 1.1's function and register map, on new base layers built from
its own RTL in one flow. It keeps release 1.0's outline, core, pins, pin order, macro places, power
grid, feed points and keep-out, and adds spare cells and a revision field that the metal layers set
(specification, Spare cells and the revision field; interface manual, Release 1.2).

Run 16 built release 1.2 in the working checkout at 8 threads and signed it off
(`runs/16_release_1_2.rst`): `SIGNOFF PASS chest: 29 passed` with `--record`, then `SIGNOFF PASS
chest: 30 passed` with `--release`, and 10 of 10 own checks passed. The frozen check passes 4 of 4
against the released die, and the abstract LEF is byte-equal to release 1.0's and 1.1's by its md5.
**Release 1.2 is not released yet**: its hold at FF is +0.4 ps against the +5 ps margin that it must
keep, and `make signoff` on a fresh clone has not been run. The figures below are run 16's, built
from the content of commit 6bc9976 (the sign-off configuration and own checks as committed with
this README).

| target | requirement | release 1.2 (run 16) | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, setup at least +10 ps | +23.0 ps at SS, +126.0 at TT, +159.6 at FF (func); shift +4.808 ns | sign-off |
| hold | at least +5 ps at SS and FF, both modes | +9.1 ps (SS), +3.6 (TT), **+0.4 (FF), missed**, func and shift alike | sign-off |
| ports, pins, outline | release 1.0's | frozen check 4 of 4; LEF md5 equal to release 1.0's | sign-off, run 16 |
| spare cells | about 1% to 2%, grid denser at the register file and sequencer | 75 groups, 1,200 cells, 1.76% of 68,147, 146.5 um2; flops within 7.06 um (`u_regs`) and 11.27 um (`u_sequencer`), area within 18.29 um | `make check-spares` |
| revision field | reads 1, set in metal | reads 1 from the tie-cell pairs; PARAMETERS checked by the bench | `make check-spares`, bench |
| static IR drop | at most 3% a rail | 2.25% (15.7 mV) | sign-off |
| SLVT share | at most 28% | 7.3% of 67,722 cells | `scripts/check_vt_share.tcl` |
| clock slew, port skew | sign-off limits | 25.8 ps at TT; 36.4 ps | sign-off |
| layers, keep-out, abstract | nothing above M7, nothing in the keep-out | `make check-gds` and `make check-lef` pass | own checks |
| scan shift | every chain | eight chains of 802 to 803 flops; 75 spare flops off the chains | `scripts/check_scan_shift.sh` |
| four-state reset, latency | met; at most 15,000 cycles | passes; 14,415 cycles | own check; bench |
| function | bench, coverage, mutants | 12 runs pass; lines 100%, branches 99.76%; 28 of 30 mutants; survivors 7 and 20 proved equivalent | sign-off; `make prove-survivors` |
| power | | 68.86 mW on the workload at TT | sign-off |

Open items of release 1.2:

- Hold at FF misses its margin (+0.4 ps, from `scan_in[7]` into chain 7, then `desc_data` and
  `tone_symbol` inputs into `u_capture` at +1.3 to +2.6 ps). The flow's last hold repair times both corners in one session,
  which read +6.5 ps; the fast corner has to be timed and repaired in a session of its own.
- `make signoff` on a fresh clone of a release 1.2 commit has not been run; run 16 was stopped
  and resumed twice, once by hand in the routing of the changed nets.
- The frozen check's start DEF holds the ten macros' places too, because the check stops on a start
  that holds no cell.
- No dry-run metal-only fix has used the spares or the revision field, and the ECO layout stages
  have not been run on release 1.2's database.
- Mutant 20 of release 1.1's draw (`read_first`) stays undecided (`make prove-read-first`).
- LATENCY_OVER misses a latency of 2^32 cycles or more, which wraps (interface manual, STATUS).
- CI: a local run of `.ci/run` on a fresh clone of b5ef6f1 with an empty HOME passed 14 of 14
  steps in 23 min 13 s (the survivor proofs 4 min 25 s of it), against the aim of about 20
  minutes; release 1.1's landing took 46 min 24 s.

### Release 1.1

**Release 1.1 is commit ac0b6ab.** It is revision 1 made as a functional ECO on release 1.0's final
database, and its ECO machinery (the patches under `eco/`, `make release-1.1`, its own sign-off
configuration) lives at that commit; on the main line the patches are folded into the sources and
the ECO layout stages take the fixed RTL from `ECO_RTL`. Run 15 was one `make signoff RELEASE=1
NUM_CORES=8` on a fresh clone of ac0b6ab: `SIGNOFF PASS chest: 29 passed` and `SIGNOFF PASS
chest-eco: 30 passed` with the release bars, every own check of both releases passed, and every
database was byte-equal to run 14 pass c (`runs/15_release_1_1_fresh_clone.rst`). Its figures at SS
were setup +14.8 ps and hold +18.8 ps (+7.0 ps at FF), drop 2.26%, 68.82 mW at TT and 7.4% SLVT.
To rebuild it, check out ac0b6ab in a fresh clone, link `build/` to an empty folder and run
`make signoff RELEASE=1 NUM_CORES=8` (5 h 33 min in run 15, since it builds release 1.0 first).

### Release 1.0

**Release 1.0 is commit b052679** (named by its commit; the repository holds no tag). To rebuild
it, check out b052679 in a fresh clone, link `build/` to an empty folder and run `make signoff
NUM_CORES=8`. Run 13 is one `make signoff NUM_CORES=8` on a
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
| `bash .ci/run` | the integration test: model tests, case check, the proof of the cancellation's constant bits, function sign-off with coverage and mutants, the survivor proofs, the flow through scan stitching, early sign-off, the floorplan, scan shift, reset, SLVT and spare-cell checks, each own check also shown failing on a planted fault |
| `make signoff` | release 1.2 from the checkout to GDS and the hand-off views, the whole `signoff run signoff/chest.toml`, and the own checks: layers and keep-out on the GDS, the abstract LEF, floorplan and utilization, scan shift through every chain of the final netlist, four-state reset, SLVT share, spare cells and revision field, the testbench on its planted faults, and each check failing on a planted fault; `RECORD=1` renews `runs/signoff.csv`, `RELEASE=1` runs the sign-off with the release bars (`--release`) |
| `make check-spares`, `make check-spares-fails` | the spare cells and the revision field of the stitched database (or `SPARES_ODB`): groups, ties, kept and fixed cells, share, distances and the revision value; the second plants four faults, each of which must be reported |
| `make bench-fails` | the testbench on nine planted faults of the RTL, each of which a listed run must catch (about 11 minutes) |
| `make prove-survivors` | the equivalence proofs of surviving mutants; `make prove-survivors-fails` shows each proof ending in a counterexample on a mutant that is observable, and `make prove-read-first` is the undecided attempt on release 1.1's mutant 20 |
| `make gds` | synthesis to the routed, filled, repaired and extracted GDS under `build/flow` |
| `make views` | the hand-off views under `build/flow/views` (below) |
| `make timing`, `make final-shift` | placed timing in both modes; shift-mode timing of the final design |
| `make unit-image`, `make final-image` | the picture above; the routed layers of the final DEF |
| `make check-cancel-constants` | the SAT proof that the carry-save bits left out of the cancellation's registers are constant at widths 11 to 14 |
| `python3 model/generate_cases.py` | the test cases in `tests/cases` from the reference model |
| `signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants` | function sign-off |
| `make frozen-def FROZEN_ODB=... FROZEN_SOURCE=...` | writes `signoff/chest_frozen.def`, the released die, core, pins and macro places that the floorplan takes its pins from and the frozen check starts from (written from release 1.0's floorplan database, commit b052679) |
| `make eco-release ECO_RTL=... ECO_CHANGED=...` | a functional ECO on release 1.2's final database: synthesis of the fixed RTL, the changed registers' cones copied in, scan, placement, routing, fill and repair, the final database and views under `build/eco/flow`; `make eco-image` draws it against the release |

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

- `doc/specification.rst`: releases, processing, memories, number formats, the transform, clocks and
  resets, floorplan, power grid, spare cells and the revision field, the schedule and the cycle
  budget.
- `doc/interface.rst`: ports, registers, collisions, resets and integration notes for the SoC top.
- `doc/design_review.rst`: findings of the plan's reviews and what covers each.
- `runs/runs.rst`: the table of runs and a record of each run that decided something;
  `runs/signoff.csv` holds the figures of the latest whole sign-off.
