# Girasol-CHEST

Girasol-CHEST is the uplink MU-MIMO channel estimator of a Wi-Fi 7 access point, one instance per
receive chain and 80 MHz segment. It despreads the HE-LTF tones of a trigger-based PPDU with the P
matrix into up to four user estimates, smooths each estimate three times in one streaming 512-point
transform engine with leakage cancellation between the rounds, and streams the result to the
detector. It is one flat level, `chest`, on ASAP7 with the metal stack cut at M7, clocked at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with ten SRAM macros.

![placed design](doc/images/placed.png)

Run 5 after global placement, drawn by `flow/scripts/image.py`: the six 256x128 macros along the
north edge, the tap and delay-line macros in the south band, the standard cells, and the keep-out
hatched at the south-east corner.

## Status

Not signed off. The block is placed, stitched, clocked and routed on its final outline with no
overflow and no detailed-routing violation (run 5); its timing after detailed routing is not yet
extracted. The same flow on the previous outline (run 4) was extracted once.
Extraction as a stage, the ECO stage, GDS, the hand-off views and the whole sign-off run are still
to come. Figures come from the runs named in `runs/runs.rst`, made from the scripts of commit
19d265b; the testbench figures are from the same commit.

| target | requirement | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS | setup WNS +0.3 ps, TNS 0 with global-route parasitics; +11.6 ps after detailed routing on the previous outline (one-off extraction) | runs 5 and 4 |
| hold at SS and FF | met | +8.2 ps (SS) and +2.1 ps (FF) at global route; -0.9 ps at FF on three tap-memory inputs after routing | runs 5 and 4 |
| latency, last tone to `est_last` | at most 15,000 cycles | 14,415 (four users, four symbols) | testbench run workload |
| cells | about 47,000 (estimate) | 62,679 at synthesis at `FFT_WIDTH` 11, the nearest width; 67,480 with tree and hold buffers | runs 2 and 5 |
| utilization over the core less the keep-out | 53% | 52.9% after the floorplan, 54.3% after placement, 56.0% after the tree and repair | run 5 |
| outline | 1.6:1 | 245.376 x 153.36 um, 37,631 um2 | run 5 |
| SLVT share of cells | at most 28% | 9.0% of the placed cells (`make check-vt-share`) | run 5 |
| static IR drop per rail | at most 3% | not measured by sign-off yet | |
| no shapes on V7, M8, V8, M9 | none | no GDS yet; the check is shown on test layouts | |
| scan | eight chains, balanced | 802, 802 and six of 801 flops, shifted through in simulation (`make check-scan-shift`) | run 5 |
| setup and hold in shift mode | met | setup +5,553 ps, hold +17.4 ps at SS at placement | run 3 |

Closed: the specification and interface manual, the reference model and its cases, the RTL of every
unit at full size, the testbench with twelve runs, the seven-layer platform, constraints for both
modes, the flow through global placement and the floorplan targets (first milestone).
`signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants` passes (28 of 30 mutants
caught, 20 of 20 in control logic; the two survivors are explained in the specification).

Open: extraction, the ECO stage, fill and GDS, the hand-off views (LEF, Liberty per corner, netlist,
SPEF, SDC), `make signoff` and the whole sign-off run, the static IR drop at the real feed points,
shift-mode timing after the tree, and RTL freeze. Two constant registers in `chest_cancel` and the
clock-gate enables' reset terms, which the four-state check does not reach, are to be looked at before
freeze. The locked limits give 94,000 as the planned cell count, twice the requirements' 47,000; the
item stands in `signoff/pending`.

## Using the repository

Tools: OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its slang reader, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off and is required.

| command | result |
|---|---|
| `bash .ci/run` | the integration test: model tests, case check, function sign-off with mutants, the flow through scan stitching, early sign-off, the floorplan, scan shift, reset and SLVT checks, each own check also shown failing on a planted fault |
| `make place` | platform, synthesis, floorplan, scan-flop swap, power grid and global placement under `build/flow` |
| `make drt` | the stages after placement: scan stitching, clock trees with repair at SS and FF, global and detailed routing |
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
