Run 15: release 1.1 from a fresh clone
======================================

Run 15 is one ``make signoff RELEASE=1 NUM_CORES=8`` on a fresh clone of commit ac0b6ab, with
``build/`` linked to an empty folder, run once and not resumed. It rebuilt release 1.0 from the
RTL, then release 1.1's ECO on release 1.0's final database, and ran both sign-offs with the
release bars and every own check. It is the run on which release 1.1 rests.

Commit ac0b6ab changed only how ``make signoff`` schedules its parts. Release 1.0's sign-off and
own checks now run while the ECO is built, on the cores that the ECO leaves (6 of 15), and
release 1.1's sign-off follows the ECO on 14 cores. Each part builds its own stages one after the
other, at the pinned thread count of 8. ``RELEASE=1`` gives both sign-off runs ``--release``, so
one run gives the sign-off and the release check together.

Timeline
--------

Times are UTC on 2026-12-24, from the run's log and the files' times.

============================== ========== ============================================================
step                           ended      note
============================== ========== ============================================================
start                          00:28      ``make signoff RELEASE=1 NUM_CORES=8``
both syntheses                 00:38      side by side, about 10 min each
release 1.0 placement          00:52
release 1.0 clock tree         01:22
release 1.0 global route       01:39
release 1.0 detailed route     02:08
release 1.0 final database     03:22      2 h 54 min from the start, GDS and views by 03:29
release 1.0 sign-off           04:04      2,102 s on 6 cores, beside the ECO
release 1.0 own checks         04:26      8 of 8 passed
ECO ``e1_cones`` to ``e3``     03:27
ECO ``e4_route``               03:50
ECO ``e6_repair``              05:01      three rounds, 04:15, 04:41 and 05:01
ECO final, GDS and views       05:13
release 1.1 sign-off           05:38      1,479 s on 14 cores
release 1.1 own checks         06:01      7 of 7 passed; make's exit status 0
============================== ========== ============================================================

Repeat of the build
-------------------

Every database of release 1.0 and of the ECO came out byte-equal to those of run 14 pass c, which
was built in another checkout from the same start at the same thread count. The ECO stages have
thus been run twice from one release 1.0 database with equal results.

=========================== ============ ==================
database                    md5, run 15  md5, run 14 pass c
=========================== ============ ==================
``1_synth.v``               6f340b0e     6f340b0e
``5_1_grt.odb``             8efff3a8     8efff3a8
``5_2_drt.odb``             94c465c4     94c465c4
``6_1_eco.odb``             818d6ede     818d6ede
``6_2_eco_shift.odb``       8033f983     8033f983
``6_3_eco_route.odb``       03452fd4     03452fd4
``6_final.odb``             e8d37316     e8d37316
ECO ``e0_synth.odb``        ecd174ed     ecd174ed
ECO ``e1_cones.odb``        0c331f0a     0c331f0a
ECO ``e2_scan.odb``         92aa6291     92aa6291
ECO ``e3_place.odb``        3736883d     3736883d
ECO ``e4_route.odb``        ae16edca     ae16edca
ECO ``e5_fill.odb``         6f6edf07     6f6edf07
ECO ``e6_repair_round1``    9aae8197     9aae8197
ECO ``e6_repair_round2``    e597796c     e597796c
ECO ``6_final.odb``         76324191     76324191
abstract LEF, both releases 2397a9c5     2397a9c5
=========================== ============ ==================

The patched synthesis netlists differ only in the source paths of their attributes, since the
checkouts lie in different folders; the linked database ``e0_synth.odb`` is equal.

Sign-off
--------

Release 1.0's sign-off, ``signoff run signoff/chest.toml -j 6 --release``, took 2,102 s beside
the ECO and ended::

  SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1's, ``signoff run signoff/chest_eco.toml -j 14 --release``, took 1,479 s and ended::

  SIGNOFF PASS chest-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks passed against the committed ``runs/signoff.csv``, and every figure of both
reports equals run 14's: for release 1.1 setup +14.8 ps at SS, +123.6 ps at TT and +169.8 ps at FF
(func), +4.808 ns at SS (shift), hold +18.8 ps at SS, +12.4 ps at TT and +7.0 ps at FF in both
modes, a drop of 2.26% (15.8 mV), 68.82 mW at TT on the workload, clock slew 35.6 ps, port skew
32.0 ps. The goals passed with cells_moved 0, cells_added 393 (goal at most 540), cells_removed 91
and nets_rerouted 1,374. The frozen table passed (7 of 7).

The own checks of release 1.0, run by ``scripts/signoff.sh chest``, passed 8 of 8: layers and
keep-out of the GDS, the abstract LEF, floorplan and utilization, scan shift through the eight
chains of 799 flops, four-state reset, SLVT share (7.3% of 66,564 cells), and the planted faults
of each. The own checks of release 1.1, run by
``scripts/signoff.sh eco``, passed 7 of 7: layers and keep-out of its GDS, its abstract LEF (byte-equal
to release 1.0's), scan shift through the eight chains of the ECO netlist (799 to 826 flops, all
6,419 scan flops on a chain), four-state reset on the patched RTL, the patched testbench on
release 1.0's RTL and on six planted faults (each caught, none failing without its fault, 1,025 s),
and SLVT share (7.4% of 66,866 cells).

The whole run took 5 h 33 min of wall time. Running the two parts side by side saved about the
38 min of release 1.0's sign-off and own checks, which finished while the ECO was still repairing.

Open and failed
---------------

- Mutant 20 of release 1.1's mutation check survives, reasoned unobservable but not proved
  (specification, Verification). Mutant 27 was later proved equivalent by ``make prove-survivors``,
  a commit after ac0b6ab that adds only the proof and its documents.
- LATENCY_OVER at a latency of 2^32 cycles or more (review R13) is a known limitation, and no run
  reaches it.
- The comment in ``eco/rtl.patch`` on the comparison cycle is still the old one, as run 14 says.
- Nothing failed in this run. Run 15 did not run CI; a local run of CI on a fresh clone of
  cef8845 passed 17 of 17 steps in 46 min 24 s.
