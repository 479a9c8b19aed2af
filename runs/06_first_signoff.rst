Run 6: extraction, the first ECO and the first whole sign-off
=============================================================

Run 6 is the flow of commit d9f7255 (the constraints with the 20 ps port skew between ``clk`` and
``aclk``, and M6 straps widened to 0.864 um) from synthesis to detailed routing, followed by the new
fill, ECO, extraction and GDS stages, and ``signoff run signoff/chest.toml`` whole on its GDS. Its
figures are those of the logs and reports of that run; it was run on 8 threads.

Flow
----

Synthesis gave 62,683 cells. Synthesis to detailed routing took 29.5 minutes, of which 14.4 were
detailed routing (0 violations after the last pass). Global routing had no overflow; setup at SS was
+0.1 ps and hold +5.2 ps (SS) and +4.8 ps (FF) with global-route parasitics.

Extraction and ECO
------------------

OpenRCX on the routed and filled database, scan_en free as in the repairs::

  6_1_eco_before: mode func, OpenRCX parasitics, before the ECO
    setup slow  WNS      2.2 ps  TNS        0.0 ps  0 failing endpoints
    hold  slow  WNS    -12.7 ps  TNS     -160.7 ps  23 failing endpoints
    hold  fast  WNS     -8.2 ps  TNS      -13.3 ps  6 failing endpoints

The first ECO script repaired hold with a margin of 5 ps (163 buffers) and routed incrementally.
Started on the routed database, the detailed router routed every net again over the old wires and
counted 1.7 million violations in its first pass (seen on run 5's database), so the ECO now clears
the signal wires and routes the repaired placement again; that took about 15 minutes and ended with
0 violations. After it, OpenRCX gave setup -0.7 ps on one endpoint, a path from
``u_cancel.estimate`` through the Booth selects and the carry-save tree to ``u_cancel.g_slot[2]``,
launched 70 ps later than it is captured within the gated cancellation clock; hold +4.6 ps (SS) and
+2.8 ps (FF).

Sign-off
--------

The whole run took about 10 minutes and failed in four checks; every other check passed.

====================== ========================================================================
check                  result on run 6
====================== ========================================================================
structure              the lockup latch, the constant AXI response outputs and 27 unread AXI
                       inputs were not listed; all are as the interface manual says, and are
                       now listed under [[allow]] with their reasons
drc                    M6.W.2 (52 markers) and M7.W.2 (14): the deck allows no wider wire than
                       0.64 um on M6 and M7, and the grid had 0.864 um on M6 and 4 um on M7; the
                       deck ran on 80 of the die's 400 windows
slack                  hold in shift mode: ``rst_n`` and ``aresetn`` to their first synchronizer
                       stages missed by 55 ps (SS), 48 ps (TT) and 46 ps (FF). The func constraints
                       exempt the reset ports from hold, so no repair had seen these paths
electrical             16 pins at SS over the 0.32 ns slew limit (worst 0.3239 ns), on the loads of
                       one BUFx10 with 114 loads, sized on estimated wires
====================== ========================================================================

Figures of the passing checks: setup +8.5 ps (func, SS), hold +3.0 ps (func, SS) and +2.8 ps (FF);
power 69.95 mW on the workload at TT, 48.5 mW of it in the macros; static drop 1.85% on VDD
(12.9 mV, worst at the stage 3 delay-line macro) and 1.65% on VSS; port-register skew 24 ps
against 50; clock slew 32.9 ps at TT against 60; 28 of 30 mutants and 20 of 20 in control logic
caught; the bench on the synthesized and the final netlist from three random starts and from all
ones; LVS by tracing the GDS's metal to the cells' pins (the kit has no LVS deck).

What changed for run 7
----------------------

- The grid keeps every wire within the width rule: M6 straps of 0.624 um, and each M7 column three
  straps of 0.624 um, 0.96 um apart, with the feed points on the middle one. With a drop of 1.85%
  measured, the narrower straps are expected to stay within 3%; run 7 measures it.
- The ECO is three stages: repair against the extracted wires in func (slew and capacitance with a
  margin of 10%, setup with a margin of 10 ps, then hold), hold repair in shift mode on the same
  extracted wires, and routing again. Placement estimates in the shift stage put the clock wires at
  the platform's 51 ohm/um and showed 352 hold misses that the routed design does not have, so that
  stage reads the extraction.
