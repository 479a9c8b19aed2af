Run 12: make signoff from an empty build folder
===============================================

Run 12 is ``make signoff NUM_CORES=8`` on a fresh clone with ``build/`` linked to an empty folder,
started at commit 4e11256. It did not get through in one go: the ECO's routing stage stopped it
three times and sign-off failed once, and each fix was committed and the same build folder was
taken up again from the stage that the fix changed. Pass e signed off. A
second fresh clone, run beside it from an empty folder, is the check on repeatability.

Passes
------

=== ========= ================ ============================================================ ==========
    commit    stages           result                                                       wall time
=== ========= ================ ============================================================ ==========
a   4e11256   platform to 6_3  stopped in the ECO's routing with ``DRT-1231``: ``Pin          59 min
                               u_fft.u_stage9.block_inverse$_DFFE_PP_/SE does not have
                               access point``, a pin that the repairs did not touch
b   a08adb6   6_3 to sign-off  the router, run again in the session after each DRT-1231,     36 min
                               needed three attempts (two more pins: ``u_capture.
                               desc_beat[0]`` SE, ``u_sequencer.coefficients[218]`` D) and
                               ended its 64 passes with 366 markers; sign-off found no
                               routing or DRC fault but failed on port skew and the record
c   c0979d8   6_1 to 6_4       moved the port register; the routing stage cleared 1,117     about
                               changed nets and 7,616 beside them and routed with 0         35 min
                               markers; the last stage's first round stopped with
                               ``DRT-1231`` at ``u_taps.g_entry[13].stored[24]`` D, beside
                               a new buffer, and kept about 370 markers after its retry
d   ac491b5   6_4              with ``RECORD=1``; the first round decided 15 buffers in     about
                               func and 2 in shift, cleared the nets of their 94            13 min
                               neighbours, and its routing stopped again with ``DRT-1231``
                               at the same pin; stopped for pass e
e   b53d62d   6_4 to sign-off  with ``RECORD=1``; the route session stopped at the pin, the about
                               round started again from the written database with the nets  45 min
                               of 43 cells within 5 um cleared and routed with 0 markers;
                               round 2 found nothing; ``SIGNOFF PASS chest: 28 passed``
=== ========= ================ ============================================================ ==========

Commit d7410c6 replaced the retry of pass b: the routing stage compares the placement with the
routed database and also clears the nets of every cell beside a new, resized or moved cell, so
that no old wire takes the only access to a pin. Commit c0979d8 moves a port register that is
clocked more than 35 ps from the mean onto a nearer clock net of its own gate: pass b's sign-off
found the last flop of scan chain 0 (``u_fft.u_stage4_delay.line[26]``, behind a copy of the FFT
delay-line gate) 54.4 ps after the mean, against 50 ps. Pass c moved it from 347.8 ps to the net
``clknet_4_13_0_u_fft.delay_clk_clone4``.

Flow figures by stage
---------------------

The flow's own timing, func mode, from the stage summaries of ``build/flow/reports``; from the
ECO on it is OpenRCX with sign-off's rules.

=================== ============== ========= ========= ========= ====================
stage               parasitics     setup SS  hold SS   hold FF   cells
=================== ============== ========= ========= ========= ====================
synthesis                                                        62,116 (6,392 flops)
scan stitching      placement      +2.8      +12.7     -13.9     61,174
clock tree          placement      +10.1     +9.1      +3.0      64,882
global route        global route   +15.1     +6.6      +1.7      65,697
before the ECO      extracted      +15.3     -7.2      -3.8      65,697
after the ECO (b)   extracted      +15.1     +18.3     +8.8      66,893
after the ECO (e)   extracted      +15.6     +17.1     +7.3      66,906
=================== ============== ========= ========= ========= ====================

Detailed routing ended with 0 violations. The slowest register clock edge after the tree stage
was 48.0 ps at SS on the tree stage's estimate (42.2 ps at TT).

Sign-off
--------

Pass e's whole sign-off (``RECORD=1``, commit b53d62d) ended ``SIGNOFF PASS chest: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, and renewed ``runs/signoff.csv``. ``make signoff`` then ran the own checks: 8 passed, 0 failed (layers
and keep-out of the GDS, the abstract LEF, floorplan, scan shift, four-state reset, SLVT 7.3% of
66,564 cells, and every planted fault). Pass e took 34.6 minutes of wall time.

=============================== =====================================================
figure                          pass e, sign-off
=============================== =====================================================
setup SS, TT, FF (func)         +15.6 ps, +123.5 ps, +169.7 ps
hold SS, TT, FF (func, shift)   +17.1 ps, +12.9 ps, +7.3 ps
clock slew at TT                35.6 ps (run 9: 59.2 ps)
port skew                       30.3 ps at SS (limit 50)
static drop                     VDD 2.26% (15.8 mV), VSS 2.12% (14.9 mV)
power at TT                     68.8 mW, 48.5 mW of it the macros
cells                           62,116 synthesized, 66,906 placed
=============================== =====================================================

Pass b's whole sign-off (commit a08adb6, database of pass b) ended::

  SIGNOFF FAIL chest (not signed off): 27 passed; failed: clocks, record; not applicable: frozen,
  antenna, rebuilt, levels, faults

  port_skew/func/SS/clk  0.054402 ns (at most 0.05), u_fft.u_stage4_delay.line[26]$_DFF_P_/CLK at
                         0.3482, mean 0.2938; 1 of 593 port registers over
  cell_area_um2          8653.1, recorded as 8852.2 (within 177)
  wire_length_um         3.6342e+05, recorded as 3.7658e+05 (within 7.53e+03)

=============================== =====================================================
figure                          pass b, sign-off
=============================== =====================================================
setup SS, TT, FF (func)         +15.1 ps, +113.5 ps, +159.9 ps
hold SS, TT, FF (func, shift)   +18.3 ps, +14.3 ps, +8.8 ps
clock slew at TT                42.7 ps (run 9: 59.2 ps)
port skew                       54.4 ps (fails, limit 50)
static drop                     2.26% (15.8 mV)
power at TT                     68.8 mW, 48.5 mW of it the macros
cells                           62,116 synthesized, 66,893 placed
=============================== =====================================================

Its router had reported 366 markers at the end of the ECO's routing stage; sign-off's routing rules
found 0 violations and 0 shorts, and its DRC deck passed. The own checks passed: layers and
keep-out of the GDS, the abstract LEF, floorplan (54.1%), scan shift through eight chains of 799
flops, four-state reset, SLVT 7.3%, and every planted fault.

Repeatability
-------------

Commit bb6fc3f gives the last stage the same clearing of the new cells' neighbours. It did not
reach the wire that took the access of ``u_taps.g_entry[13].stored[24]`` D: that wire belongs to
no net of a cell beside a new buffer. Clearing every net with a wire over the failing pins, and
routing again from the database as written rather than in the failed session, is the next step.

The second clone (commit a08adb6, which differs from 4e11256 only in the ECO's routing scripts)
ran ``make signoff NUM_CORES=8`` from an empty folder at the same time, until global route, and was
then stopped to give its cores to pass c. Every database it wrote was byte for byte the first
one's::

  1_synth.v 2_1_floorplan.odb 2_2_scan.odb 2_3_pdn.odb 3_place.odb 4_1_scan_stitch.odb
  4_2_cts.odb 5_1_grt.odb: equal md5 sums in both folders

The ECO stages were then run again at commit c0979d8, 8 threads, in a folder of their own from a
copy of pass a's ``5_3_fill.odb``, and compared with pass c, which ran the same scripts on the same
database::

  6_1_eco_before.spef   equal but for the *DATE line
  6_1_eco.odb           equal md5 (818d6ede)
  6_2_eco_shift.odb     equal md5 (8033f983)
  6_3_eco_route.odb     equal md5 (03452fd4), the stage that routes the changed nets

The repeat was stopped in the last stage, whose script changed after pass c (commit bb6fc3f), so
that stage and the final one were not compared.

Not done
--------

The clean ``make signoff`` in one go from an empty folder did not complete: the fixes came between
passes, on the same build folder. The record check was not judged against an earlier record: pass
e renewed it. ``signoff run signoff/chest.toml --release`` on pass e's database, at commit dd25fe8
whose record is pass e's, ended ``SIGNOFF PASS chest: 29 passed``, the record check within its
bounds; it is not release 1.0, which waits for the one-pass clean rebuild.
