Run 14: release 1.1, the ECO on release 1.0's final database
============================================================

Release 1.1 adds LATENCY_LIMIT, STATUS bit 5 LATENCY_OVER and the PARAMETERS revision field
(Girasol-CHEST interface manual, Revisions) as an ECO on the final database of release 1.0, commit
b052679. The RTL change is ``eco/rtl.patch``; ``make release-1.1`` synthesizes the patched RTL with
release 1.0's settings and edits release 1.0's final database in the stages ``e0_synth`` to
``e6_repair``, then writes the final database and the views under ``build/eco/flow``. Run 14 took
three passes. Passes a and b ran in one session on the machine of run 13; pass c ran on a new
machine, from an empty build folder, with every stage rebuilt.

Estimate
--------

The patched synthesis has 62,871 cells against release 1.0's 62,116. ABC restructures the whole
netlist, so the difference of 755 overstates the change. The estimate counts instead the cells of
the patched netlist that the ECO copies: the fan-in cones of the 27 new registers and of the 22
release 1.0 registers whose next state changes (``eco/changed_registers.txt``), 353 cells with the
registers, and 7 input buffers for the write-data bits 15:9 that release 1.0 left unread. The
estimate of 360 cells, and the goal of at most 540 added cells, were committed in
``signoff/chest_eco.toml`` (commit f544f03) before the first layout run.

Passes
------

=== ========= ====================================================================================
    commit    result
=== ========= ====================================================================================
a   f544f03   every stage to the views; sign-off failed the slew limit at eight inputs of the
              read-data cone (0.38 ns at ``eco__091724_`` B2, driven from ``u_capture.desc_full``
              90 um away), the frozen table (a pattern for fillers matched nothing, since fillers
              are not counted), the record (no row yet) and every check that ran the bench, whose
              patch was not written yet
b   0bd8459   placement puts a buffer beside the old driver of every old net whose new loads lie
              over 30 um away; stopped by the machine's shutdown during the last repair round
c   e08c149   the release 1.0 stages from an empty folder on a new machine, then the ECO and its
              sign-off, SIGNOFF PASS chest-eco; see below
=== ========= ====================================================================================

Pass c
------

On the new machine, ``make final NUM_CORES=8`` from an empty build folder took 3 h 0 min, against
1 h 38 min for the whole of run 13, since this machine's cores are slower (synthesis alone took 7
min against 2.3). Every release 1.0 database came out byte-equal to run 13's (``6_1_eco.odb``
818d6ede, ``6_2_eco_shift.odb`` 8033f983, ``6_3_eco_route.odb`` 03452fd4, ``6_final.odb``
e8d37316), and ``signoff run signoff/chest.toml --release`` on it ended
``SIGNOFF PASS chest: 29 passed``, with the record check equal to the committed figures.

The ECO stages of pass c wrote the same figures as pass b up to the point where pass b stopped:

========================== ======================================================================
stage                      result
========================== ======================================================================
``e1_cones``               27 new registers, 22 changed, 326 gates copied, 7 input buffers,
                           360 cells added and 91 removed (74 gates of the old cones and 17 hold
                           and repair buffers in front of them)
``e2_scan``                each new flop linked into the chain of its nearest flop of the same
                           clock, at most 2.3 um away
``e3_place``               3 buffers for loads 85 to 93 um from their old drivers; 360 new cells
                           legalized, mean displacement 1.46 um, largest 7.69 um
``e4_route``               557 nets changed since release 1.0; with their neighbours, 1,271 nets
                           routed, 0 violations
``e6_repair``, round 1     hold -17.9 ps (SS) and -16.7 ps (FF) at 8 endpoints; 23 buffers at 9
                           inputs
``e6_repair``, round 2     setup +15.6 ps, hold +13.4 ps (SS) and +5.0 ps (FF); 4 buffers at 4
                           inputs
``e6_repair``, round 3     setup +15.5 ps, hold +18.6 ps (SS) and +6.7 ps (FF); 3 buffers at 3
                           inputs
``6_final``                setup +15.3 ps, hold +18.8 ps (SS) and +7.0 ps (FF), 67,208 cells
========================== ======================================================================

The repair's margin is wider than sign-off's, so round 3 still finds three inputs to buffer; it
is the last round, and the final stage measures its result. Pass c's databases, for the repeat
that a second build from the same start must match: ``e0_synth.odb`` ecd174ed, ``e1_cones.odb``
0c331f0a, ``e2_scan.odb`` 92aa6291, ``e3_place.odb`` 3736883d, ``e4_route.odb`` ae16edca,
``e5_fill.odb`` 6f6edf07, ``e6_repair_round1.odb`` 9aae8197, ``e6_repair_round2.odb`` e597796c,
``e6_repair.odb`` and ``6_final.odb`` 76324191. Pass b, on the old machine, printed the same
figures at every stage it reached, but its databases were lost with that machine, so no second
build from one start has been compared byte for byte yet.

``make eco-image`` counts 393 cells added and 91 removed, fillers and decaps aside: the 360 of the
cone copy, the 3 feed buffers and 30 hold buffers of the repair. The abstract LEF of release 1.1
is byte-equal to release 1.0's.

.. image:: ../doc/images/eco_cells.png

The added cells sit in the register file's corner at the north edge, with a few near the
sequencer's status registers west of the first macro column; the three feed buffers stand beside
their old drivers.

Function
--------

The patched testbench (``eco/tb.patch``) was written from the interface manual by an author other
than the RTL's. Its first runs failed backpressure and reset_axi, one ``clk`` cycle off in every
LATENCY_OVER trial: the manual had LAST_LATENCY take a latency at the end of the last word's
cycle, and release 1.0 takes it one cycle later. The documents and the reference model were
corrected, not the RTL (design review, R15), and the bench follows them.

In CI at commit e08c149, ``signoff run signoff/chest_eco.toml --only
lock,design,bench,coverage,mutants`` passed: 12 runs, lines 100% and branches 99.76%, 28 of 30
mutants and 20 of 20 in control logic caught. The two survivors cannot be shown at the ports:
``read_first`` stuck at 1 in ``chest_sequencer`` only widens a clear of a finished flag that is
already clear for the whole read, and ``clear_bits != 6'd0`` stuck at 1 in ``chest_regs`` sends a
clear with an empty mask, which clears nothing, and every later write sends its own mask. Both
are reasoned, not proved, so they stay survivors. Release 1.0's bench on release 1.0 passed (16
of 16) in the release check of pass c.

``scripts/eco_bench_fails.sh`` ran the patched bench on release 1.0's RTL and on six planted faults
of the patched RTL (``tests/cases/eco_faults``): each was caught by every run listed for it, while
those runs pass on the patched RTL. Given a seventh fault that only adds a comment, it reported
``MISSED comment_only`` and exited 1.

Sign-off
--------

``signoff run signoff/chest_eco.toml --record`` on pass c's build took 1,430 s and ended::

  SIGNOFF PASS chest-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen passed: no release 1.0 cell moved, the removed cells and added flops are the ones listed
under ``except``, and ports, pins, pin order and outline are release 1.0's. The goals passed:
cells_moved 0 (goal 0), cells_added 393 (goal at most 540, one and a half times the estimate of
360), nets_rerouted 1,374 (recorded). The run wrote the rows ``chest-eco`` of
``runs/signoff.csv``. Before and after, from the two sign-offs of pass c:

=============================== ============================ ============================
figure                          release 1.0                  release 1.1
=============================== ============================ ============================
setup SS, TT, FF (func)         +15.6, +123.5, +169.7 ps     +14.8, +123.6, +169.8 ps
setup SS (shift)                +4.817 ns                    +4.808 ns
hold SS, TT, FF (func, shift)   +17.1, +12.9, +7.3 ps        +18.8, +12.4, +7.0 ps
static drop, worst rail         2.26% (15.8 mV)              2.26% (15.8 mV)
power at TT, workload           68.80 mW                     68.82 mW
clock slew at TT                35.6 ps                      35.6 ps
port skew                       32.1 ps                      32.0 ps
cells, synthesized and placed   62,116 and 66,906            62,861 and 67,208
cell area, wire length          8,654 um2, 362,665 um        8,688 um2, 364,808 um
DRC, router violations          0, 0                         0, 0
=============================== ============================ ============================

The own checks on release 1.1, run one by one on pass c's build as ``make signoff`` runs them:
layers and keep-out of the GDS passed, the abstract LEF passed, SLVT is 7.4% of 66,866 cells,
scan shift passed through all eight chains of the final netlist (799 to 826 flops), and the
four-state reset check on the patched RTL passed in CI.

Open and failed
---------------

Run 15 later closed the first three items below: a fresh clone of commit ac0b6ab rebuilt both
releases byte-equal to pass c and passed both sign-offs with the release bars.

- Pass c is not the fresh-clone run that releases need. Its release 1.0 stages ran at commit
  7829a16 and its ECO stages with the scripts of commit 0bd8459, which e08c149 leaves unchanged;
  its sign-off ran at e08c149 with only documents changed since. A ``make signoff`` on a fresh
  clone of a release 1.1 commit has not been run.
- ``signoff run signoff/chest_eco.toml --release`` on pass c's build ended ``SIGNOFF PASS
  chest-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, the record check
  within bounds. It still has to pass on the build of a fresh clone.
- The ECO stages have not yet been run twice from one start; the md5 sums above are for that
  comparison.
- CI at e08c149 passed 16 of 16 steps in 44 min 31 s on the new machine, with the ECO's layout
  running beside it, against about 19 min for the same steps on the machine of run 13.
- Passes a and b failed as the table says; the slew misses of pass a are gone since the feed
  buffers of pass b.
- LATENCY_OVER at a latency of 2^32 cycles or more (review R13) is a known limitation, and no run
  reaches it.
- A comment in ``eco/rtl.patch`` places the comparison on the cycle after the last word, while
  the comparison runs in the second cycle after it (interface manual, STATUS). The patched RTL's
  content drives the ECO's synthesis and layout, so the comment waits for the next RTL change.
