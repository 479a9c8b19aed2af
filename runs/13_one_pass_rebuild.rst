Run 13: one make signoff from an empty build folder, and release 1.0
====================================================================

Run 13 is ``make signoff NUM_CORES=8`` on a fresh clone of commit b052679, with ``build/`` linked
to an empty folder, started once and not resumed. It ended with exit status 0 after 1 h 38 min of
wall time (``/usr/bin/time``; 12.0 GB peak resident memory): ``SIGNOFF PASS chest: 29 passed``,
the record check among them, against the ``runs/signoff.csv`` of run 12 pass e as committed, and
8 of 8 own checks passed. Nothing failed on the way; the only retry was the one that the last ECO
stage is built to make (below).

Stages
------

Minutes from the start to the file that each stage writes, read from the files' dates:

==================================== ====== ==========================================================
stage (file written)                 minute what it did
==================================== ====== ==========================================================
synthesis (``1_synth.v``)            2.3    62,116 cells, 6,392 flops
floorplan, scan swap, grid           3.2
placement                            9.8
scan stitching                       10.1   eight chains of 799 flops
clock trees and repair               24.1
global route and repair              31.2
detailed route, fill                 47.8   0 violations; the router took 15 min 40 s
extraction, func repair, shift hold  50.6
routing of the changed nets          63.7   1,117 changed nets and 7,616 nets of the 5,929 cells
                                            beside the 1,194 edited ones cleared; routed in the first
                                            session with 0 markers
last local hold repair               81.9   round 1: 15 buffers at 13 inputs in func, 2 in shift;
                                            its first routing session stopped with ``DRT-1231`` at
                                            ``u_taps.g_entry[13].stored[24]`` D, and the second,
                                            from the same input database with the nets of 43 cells
                                            within 5 um of that pin cleared too, routed clean;
                                            round 2 found no input short of the margin
final stage, GDS, views              83.4
shift timing, units picture          85.7
sign-off                             93.6   ``signoff run signoff/chest.toml``: 477 s
own checks                           98.3   8 passed, 0 failed
==================================== ====== ==========================================================

The flow's own figures (func, OpenRCX with sign-off's rules from the ECO on) equal run 12's at
every stage: scan stitching +2.8 / +12.7 / -13.9 ps (setup SS / hold SS / hold FF), tree
+10.1 / +9.1 / +3.0, global route +15.1 / +6.6 / +1.7 with 65,697 cells, before the ECO
+15.3 / -7.2 / -3.8, before the last stage's first round +15.7 / +5.1 / -8.8, final
+15.6 / +17.1 / +7.3 with 66,906 cells.

The databases of the ECO's first three stages have the md5 sums that run 12 recorded for passes
c and its repeat (``6_1_eco.odb`` 818d6ede, ``6_2_eco_shift.odb`` 8033f983, ``6_3_eco_route.odb``
03452fd4): the routing stage's move to ``route_attempts.sh`` left its first attempt unchanged.

Sign-off
--------

``SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. The
record check (17 of 17 items) compared the run with the committed record of run 12 pass e; every
figure in ``runs/signoff.csv`` came out equal, so the file is unchanged.

=============================== =====================================================
figure                          run 13, sign-off
=============================== =====================================================
setup SS, TT, FF (func)         +15.6 ps, +123.5 ps, +169.7 ps
setup SS (shift)                +4.817 ns
hold SS, TT, FF (func, shift)   +17.1 ps, +12.9 ps, +7.3 ps
clock slew at TT                35.6 ps (limit 60)
port skew, func, SS             clk 30.3 ps (limit 50), aclk 2.9 ps (limit 100)
static drop                     VDD 2.26% (15.8 mV), VSS 2.12%
power at TT, workload           68.8 mW, 48.5 mW of it the macros' stated power
cells                           62,116 synthesized, 66,906 placed
cell area, wire length          8,654 um2, 362,665 um, 0 router violations, 0 DRC
=============================== =====================================================

Own checks: layers and keep-out of the GDS, the abstract LEF, floorplan, scan shift through the
eight chains of the final netlist, four-state reset, SLVT share, and every planted fault.

Repeatability of the ECO
------------------------

A second clone of b052679 got a copy of run 13's build folder up to ``5_3_fill.odb`` and ran
``make build/flow/6_final.odb NUM_CORES=8`` beside it, at the same time. Every ECO stage and the
final stage wrote what run 13 wrote::

  6_1_eco_before.spef     equal but for the *DATE line
  6_1_eco.odb             818d6ede in both
  6_2_eco_shift.odb       8033f983 in both
  6_3_eco_route.odb       03452fd4 in both
  6_4_eco_fix_round1.odb  e8d37316 in both (the round with the retry)
  6_4_eco_fix.odb         e8d37316 in both
  6_final.odb             e8d37316 in both
  6_final.v               5fc0483f in both
  6_final.spef            equal but for the *DATE line
  6_final.summary         equal (+15.6 / +17.1 / +7.3 ps, 66,906 cells)

With run 12's two clean builds, equal through global route, the flow repeats from the RTL to the
final database at 8 threads. The units picture that ``make unit-image`` drew from run 13 is byte
for byte the one committed from run 12 pass e.

Every figure of the record, rounded to six digits as the file holds them, is equal to run 13's, so
run 13 renews ``runs/signoff.csv`` with the values that it already holds.

Release 1.0
-----------

On run 13's build folder, at the same commit b052679, ``signoff run signoff/chest.toml --release
--out build/signoff/release`` took 447 s and ended::

  SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the report's release flag set and no check left unrun. Nothing was skipped or waived; the
five checks that did not apply have nothing to judge here: no configuration item is frozen, the
kit has no antenna rules, no view is listed as rebuilt, no macro is a hardened block, and no
planted fault is listed for the sign-off run (the own checks plant theirs). What sign-off notes
as estimates stays so in the release: paths and power through the four memory macro types, whose
views are typical only; the DRC deck on 80 of the die's 400 windows; LVS by tracing the metal to
the cells' pins, since the kit has no LVS deck. Release 1.0 is commit b052679; the repository
holds no tag for it, so the commit names the release.

The hand-off views of the release are the ones ``make views`` built in run 13 from the final
database: ``chest.gds``, ``chest.lef`` (passed ``make check-lef``), ``chest.v``, ``chest_ss.lib``,
``chest_tt.lib``, ``chest_ff.lib`` (each in its own session), ``chest_*.spef`` and
``chest_func.sdc``, ``chest_shift.sdc``. They are rebuilt from commit b052679, not committed. Each timing
view holds its own corner's delays: the first clock-to-output arc in the three files starts at
552.5 ps (SS), 408.1 ps (TT) and 326.2 ps (FF), read from the Liberty files of run 13.

Continuous integration (``bash .ci/run``) on a fresh clone of b052679 with an empty home folder,
6 threads, passed 12 of 12 steps in 17.8 minutes.
