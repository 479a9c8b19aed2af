Run 16: release 1.2, new base layers with spare cells
=====================================================

Run 16 built release 1.2 from its own RTL in one flow, ``make ... NUM_CORES=8`` in the working
checkout with ``build/`` linked to an empty folder, and signed it off. Revision 1 is in the RTL
itself, the floorplan takes release 1.0's pins from the committed DEF of the released die, and the
placement stage adds 75 groups of spare cells and places the revision field's tie cells. The build
was stopped and resumed twice (below), so it is not the fresh-clone run that the release needs.

Changes since release 1.1
-------------------------

- The three patches of release 1.1 are folded into ``rtl/``, ``tb/`` and ``model/``. The comment on
  the latency comparison now gives the second cycle after the last word. PARAMETERS bits 7:4 come
  from the tie cells of ``chest_revision``, which synthesis keeps (``keep``).
- The floorplan places each pin from ``signoff/chest_frozen.def``. Release 1.0's io placer put the
  north pins by the netlist, and with release 1.2's netlist 124 of them came out in other places
  along the same span, so the pins are now read from the released die instead.
- ``flow/scripts/spares.tcl`` places the spare groups after global placement and the revision
  pairs beside their read multiplexer, keeps and fixes them, and leaves them out of the legal
  placer's padding. The tree stage frees the spare flops for the builder call alone. Scan stitching
  skips them, and its clean-up of tie cells that drive nothing passes over kept cells.
- ``make signoff`` builds release 1.2 alone. CI lost its release 1.1 steps and gained the spare
  check with its planted faults.

Failures on the way
-------------------

===================================== ================================================================
failure                               cause and fix
===================================== ================================================================
``DPL-0033`` at the end of placement  The legal placer's check found padding violations at 766
                                      spare cells, abutted by design. The spares and the revision
                                      pairs are now left out of the padding, and a group stays one
                                      site clear of a tap (26 violations remained before that).
``ODB-0362`` in scan stitching        The stage removes tie cells that drive nothing, and the unused
                                      cell of each revision pair is one. Kept cells are now passed
                                      over.
frozen check: "start.v holds no cell" The frozen check of signoff 1.6d stops on a start that holds no
                                      cell, with or without ``ports`` in ``keep``. The start DEF now
                                      holds the ten macros' fixed places as well as the die, rows and
                                      pins; it passes 4 of 4 items on release 1.2's floorplan.
``DRT-1231`` in the routing of the    Each session met a new pin without access point and stopped.
changed nets                          ``route_attempts.sh`` allowed three sessions, and the third met
                                      a third pin. It now allows eight. The stage was then run by
                                      hand from the three pins found so far (sessions 4 on), which is
                                      the state that an eight-session run reaches in its fourth
                                      session; session 4 routed with 0 violations.
CI: floorplan and SLVT fault steps    The floorplan check counted the 75 spare flops as scan flops off
                                      the chains, and the SLVT fault case tried to swap a kept spare
                                      (``ODB-0368``). Both fixed; CI then passed 14 of 14 steps.
===================================== ================================================================

Stages
------

Times are UTC on 2026-12-24, from the files' dates, at 8 threads.

==================================== ===== ==========================================================
stage (file written)                 ended note
==================================== ===== ==========================================================
synthesis (``1_synth.v``)            15:13 62,507 cells, 6,419 flops, the 8 revision tie cells kept
floorplan, scan swap, grid           15:14 378 pins from the released DEF
placement                            15:20 75 spare groups, largest offset from a point 2.00 um;
                                           setup +34.7 ps, hold +12.1 ps at SS with ideal clocks
scan stitching                       15:28 resumed after the ``ODB-0362`` fix; 8 chains of 802 to
                                           803 flops, 75 spare flops on none
clock trees and repair               15:43 setup +10.0 ps, hold +6.1 (SS) and +4.5 ps (FF)
global route and repair              15:48 no overflow; setup +14.4 ps, hold +4.6 ps (FF)
detailed route, fill                 16:06 0 violations, 17 min 33 s in the router
extraction, func repair, shift hold  16:09 1,171 hold buffers at 1,170 endpoints, 11 shift nets
routing of the changed nets          17:07 1,134 changed nets and 7,568 neighbour nets cleared;
                                           sessions 1 to 3 stopped with ``DRT-1231``, session 4
                                           routed with 0 violations
last local hold repair               18:07 15, 2 and 1 buffers in three rounds; the first round's
                                           routing met a new pin without access in each of three
                                           sessions and routed in the fourth
final database, GDS, views           18:18 setup +22.9 ps, hold +11.1 (SS) and +6.5 ps (FF) in the
                                           flow's own session with both corners loaded
sign-off with ``--record``           18:33 796 s on 11 cores
own checks                           18:49 10 of 10 passed
sign-off with ``--release``          19:01 845 s on 10 cores
==================================== ===== ==========================================================

Sign-off
--------

``RECORD=1 SIGNOFF_CORES=11 bash scripts/signoff.sh`` on the final build ended::

  SIGNOFF PASS chest: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff.sh: 10 passed, 0 failed

and renewed the ``chest`` rows of ``runs/signoff.csv`` (the ``chest-eco`` rows are release 1.1's,
run 15). ``signoff run signoff/chest.toml --release`` on the same build then ended::

  SIGNOFF PASS chest: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check passed 4 of 4 (ports, pins, pin order, outline) against the released DEF. The own
checks were layers and keep-out of the GDS, the abstract LEF, floorplan and utilization (54.7%),
scan shift through the eight chains of the final netlist, four-state reset, SLVT share (7.3% of
67,722 cells), the spare cells, the testbench on its nine planted faults (680 s), and the planted
faults of every own check. The abstract LEF's md5 begins 2397a9c5, as release 1.0's and 1.1's did
in run 15.

Spare cells
-----------

``make check-spares`` on the final database:

=============================================================== ====================
figure                                                          release 1.2
=============================================================== ====================
groups, cells (tie cells included)                              75, 1,200
share of the standard cells                                     1.76% of 68,147
area                                                            146.5 um2
groups for the flops, on the grid, for the rest of the area     29, 28, 18
farthest ``u_regs`` flop from a group (160 flops)               7.06 um
farthest ``u_sequencer`` flop from a group (667 flops)          11.27 um
farthest sample of the standard-cell area from a group          18.29 um
revision field                                                  reads 1
=============================================================== ====================

The distances are those of the stitched database too, so no stage moved a spare. ``make
check-spares-fails`` reported all four planted faults (groups beside the register file and the most
isolated group removed, one input freed, revision bit 2 unloaded).

Before and after
----------------

=============================== ============================ ============================
figure                          release 1.1 (run 15)         release 1.2 (run 16)
=============================== ============================ ============================
setup SS, TT, FF (func)         +14.8, +123.6, +169.8 ps     +23.0, +126.0, +159.6 ps
setup SS (shift)                +4.808 ns                    +4.808 ns
hold SS, TT, FF (func, shift)   +18.8, +12.4, +7.0 ps        +9.1, +3.6, +0.4 ps
static drop, worst rail         2.26% (15.8 mV)              2.25% (15.7 mV)
power at TT, workload           68.82 mW                     68.86 mW
clock slew at TT                35.6 ps                      25.8 ps
port skew                       32.0 ps                      36.4 ps
cells, synthesized and placed   62,861 and 67,208            62,497 and 68,147
SLVT share                      7.4% of 66,866               7.3% of 67,722
cell area, wire length          8,688 um2, 364,808 um        8,830 um2, 366,217 um
DRC, router violations          0, 0                         0, 0
=============================== ============================ ============================

Setup at SS is 8 ps better than release 1.1's. The spare cells add 1,200 cells and 147 um2, and
leakage only; power is 0.04 mW higher.

Open and failed
---------------

- Hold at FF is +0.4 ps by sign-off, against the margin of +5 ps that release 1.2 must keep, and
  +3.6 ps at TT. The worst path runs from ``scan_in[7]`` to the scan input of
  ``u_capture.sum_stage_index[4]`` (the first flop of chain 7), with ``desc_data`` and
  ``tone_symbol`` inputs into ``u_capture`` next (+1.3 to +2.6 ps). The flow's final stage read
  +6.5 ps at FF in a session that loads both corners, and its last hold repair works from the same
  session, so it saw nothing to repair. The final database timed by the flow's own scripts with the
  fast corner alone (libraries, constraints and parasitics as in the final stage) gives +1.8 ps on
  the same path and 9 endpoints under 5 ps, every one of them fed from an input port into
  ``u_capture``. Sign-off's help names this: with several corners loaded the fast corner can
  get the slow delays. The fix is to time and repair the fast corner in a session of its own; it
  has not been made, and no attempt at this margin has been run yet. Sign-off passes, since its
  bar is 0.
- The build was stopped twice and the routing of the changed nets was run by hand from the pins
  that the first three sessions had found, so run 16 is not the fresh-clone run that the release
  needs; ``make signoff`` on a fresh clone has not been run for release 1.2.
- The frozen check's start holds the ten macros beside the die, rows and pins, because the check
  stops on a start without a cell; the work order asked for die, core and pins alone.
- The spare-flop branch of ``scripts/trace_scan_chains.tcl`` (a spare on a chain) has no planted
  fault of its own; the floorplan check's spare branch has one.
- The ECO layout stages now take ``ECO_RTL`` and ``ECO_CHANGED`` and pass over kept cells, but they
  have not been run on release 1.2's database, and they add cells rather than use the spares.
- No dry-run metal-only fix was made, so the revision-field procedure and the use of spare flops
  (review P10, P11, P17) are checked on paper only.
- LATENCY_OVER at a latency of 2^32 cycles or more (review R13) is a known limitation.
