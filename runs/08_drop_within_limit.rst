Run 8: the static drop within its limit, one hold miss left
===========================================================

Run 8 is the flow of commit 414e8c2 from the power grid to GDS (its synthesis, floorplan and scan
swap are run 7's, whose inputs it shares), then ``RECORD=1 make signoff``. The grid has two M6 pairs
of 0.624 um in every 5.376 um and M7 columns of seven 0.624 um straps; the ECO keeps 8 ps of hold
margin.

Flow
----

Global route: no overflow, M6 at 17.6% of its reduced capacity; setup +0.4 ps, hold +6.2 ps (SS) and
+4.7 ps (FF), 68,045 cells. Detailed route: 0 violations. OpenRCX before the ECO, scan_en free::

  6_1_eco_before: mode func, OpenRCX parasitics, before the ECO
    setup slow  WNS     -1.5 ps  TNS       -1.5 ps  1 failing endpoints
    hold  slow  WNS     -1.5 ps  TNS       -1.5 ps  2 failing endpoints
    hold  fast  WNS     -5.4 ps  TNS     -127.0 ps  81 failing endpoints

The func ECO inserted 1,140 hold buffers; the shift stage put 7 BUFx2 ahead of the ``rst_n``
synchronizer and 4 ahead of the ``aresetn`` one, and found no scan input below its 10 ps margin.
After routing again (0 violations)::

  6_final: mode func, OpenRCX parasitics
    setup slow  WNS    -10.6 ps  TNS      -13.6 ps  2 failing endpoints
    hold  slow  WNS      6.8 ps  TNS        0.0 ps  0 failing endpoints
    hold  fast  WNS     -2.8 ps  TNS       -8.3 ps  5 failing endpoints
    cells 69202 (taps and macros aside), hold buffers 5836, utilization 56.4%

The setup path runs from ``u_cancel.coefficient[49]`` (an SDFHx1 driving 22 fF, 286 ps of slew)
through the Booth selects into the carry-save sums; inside the cancellation unit's gated clock it is
launched at 418.6 ps and captured at 302.2 ps. The hold misses are data inputs of the despread macro
``u_capture.u_despread_lo``. Routing the whole design again after each repair moved these figures
by several picoseconds in runs 6, 7 and 8.

Sign-off
--------

``SIGNOFF FAIL`` with 27 checks passed and one failed; with the pending rows for that item the
verdict is ``SIGNOFF OPEN``.

=============== ==============================================================================
check           result on run 8
=============== ==============================================================================
slack           hold at FF -3.9 ps on 7 inputs of the despread macro, 13.5 ps in all, in func
                and in shift; setup +1.4 ps at SS, where OpenRCX showed -10.6 ps
ir              VDD 2.26% (15.8 mV) and VSS 2.14% (15.0 mV), at the stage 3 and stage 2
                delay-line macros; run 7 gave 3.49% and 3.56%
drc             passed; the deck ran on 80 of the die's 400 windows
clocks          passed; port-register skew 29 ps at SS against 50, clock slew 59.3 ps at TT
                against 60
=============== ==============================================================================

Power 70.0 mW at TT (48.5 mW in the macros, 1.4 mW leakage); wire 377 mm. The own checks of
``make signoff`` passed: no shape above M7 and none in the keep-out, the floorplan (54.3% at
placement), scan shift through all eight chains of the final netlist, four-state reset, SLVT 7.9%
of 68,842 cells, and each check failing on its planted fault.
