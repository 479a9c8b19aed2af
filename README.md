# Girasol-CHEST

Girasol-CHEST is the uplink MU-MIMO channel estimator of a Wi-Fi 7 access point, one instance per
receive chain and 80 MHz segment. It despreads the HE-LTF tones of a trigger-based PPDU with the P
matrix into up to four user estimates, smooths each estimate three times in one streaming 512-point
transform engine with leakage cancellation between the rounds, and streams the result to the
detector. It is one flat level, `chest`, on ASAP7 with the metal stack cut at M7, clocked at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with ten SRAM macros.

![placed design](doc/images/placed.png)

Run 3 after global placement, drawn by `flow/scripts/image.py`: the six 256x128 macros along the
north edge, the tap and delay-line macros in the south band, the standard cells, and the keep-out
hatched at the south-east corner.

## Status

Not signed off. The design is placed; clock tree, routing and the whole sign-off run are still to
come. Figures below come from the runs named in `runs/runs.rst`; run 3 is the flow of the commit
that adds this README, and the testbench figures are from the same commit.

| target | requirement | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS | func setup WNS +38.3 ps, TNS 0 at placement, ideal clocks | run 3 |
| hold at SS and FF | met | +17.4 ps at SS at placement; FF not run | run 3 |
| latency, last tone to `est_last` | at most 15,000 cycles | 14,415 (four users, four symbols) | testbench run workload |
| cells | about 47,000 (estimate) | 62,679 at `FFT_WIDTH` 11, the nearest width | run 2 |
| utilization over the core less the keep-out | 53% | 53.1% after floorplan, 54.4% after placement | run 3 |
| outline | 1.6:1 | 244.944 x 153.09 um, 37,499 um2 | run 3 |
| SLVT share of cells | at most 28% | 9.0% of the placed cells (`make check-vt-share`) | run 3 |
| static IR drop per rail | at most 3% | not measured by sign-off yet | |
| no shapes on V7, M8, V8, M9 | none | no GDS yet; the check is shown on test layouts | |
| setup and hold in shift mode | met | setup +5,553 ps, hold +17.4 ps at SS at placement | run 3 |

Closed: the specification and interface manual, the reference model and its cases, the RTL of every
unit at full size, the testbench with twelve runs, the seven-layer platform, constraints for both
modes and the flow through global placement. `signoff run signoff/chest.toml --only
lock,design,bench,coverage,mutants` passes (28 of 30 mutants caught, 20 of 20 in control logic).

Open: scan stitching, clock trees, routing, timing repair at both corners, extraction, GDS and the
hand-off views; the whole sign-off run; the IR drop of the grid at the real feed points; RTL freeze.
The locked limits give 94,000 as the planned cell count, twice the requirements' 47,000; the item
stands in `signoff/pending`.

## Using the repository

Tools: OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its slang reader, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off and is required.

| command | result |
|---|---|
| `bash .ci/run` | the integration test: model tests, case check, function sign-off with mutants, the flow through placement, early sign-off and the floorplan checks |
| `make place` | platform, synthesis, floorplan, scan-flop swap, power grid and global placement under `build/flow` |
| `make timing` | placed timing in both modes |
| `python3 model/generate_cases.py` | the test cases in `tests/cases` from the reference model |
| `signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants` | function sign-off |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: processing, memories, number formats, the transform, the schedule and
  the cycle budget.
- `doc/interface.rst`: ports, registers, collisions and resets.
- `doc/design_review.rst`: findings of the plan's review and what covers each.
- `runs/runs.rst`: the table of runs and a record of each run that decided something.
