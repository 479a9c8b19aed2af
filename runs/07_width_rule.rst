Run 7: the grid within the width rule, and make signoff
=======================================================

Run 7 is the flow of commit a689fab from synthesis to GDS (54.8 minutes on 8 threads), then
``RECORD=1 make signoff``: the views, shift-mode timing, the whole sign-off and the project's own
checks. The grid had M6 straps of 0.624 um every 5.376 um and M7 columns of three 0.624 um straps.

Flow
----

Global route: no overflow; setup +0.6 ps, hold +5.1 ps (SS) and +4.4 ps (FF), 67,437 cells. Detailed
route: 0 violations in 16 minutes. OpenRCX on the routed design, scan_en free::

  6_1_eco_before: mode func, OpenRCX parasitics, before the ECO
    setup slow  WNS     -0.7 ps  TNS       -0.7 ps  1 failing endpoints
    hold  slow  WNS     -5.8 ps  TNS      -11.4 ps  4 failing endpoints
    hold  fast  WNS    -14.7 ps  TNS     -712.7 ps  219 failing endpoints

The func ECO inserted 661 hold buffers; the shift ECO put 6 BUFx2 ahead of the ``rst_n`` synchronizer
(hold +15.1 ps) and 4 ahead of the ``aresetn`` one (+19.0 ps); routing again took 15 minutes and
ended with 0 violations. After it::

  6_final: mode func, OpenRCX parasitics
    setup slow  WNS     11.9 ps  TNS        0.0 ps  0 failing endpoints
    hold  slow  WNS      0.9 ps  TNS        0.0 ps  0 failing endpoints
    hold  fast  WNS      1.5 ps  TNS        0.0 ps  0 failing endpoints
    cells 68109 (taps and macros aside), hold buffers 4769, utilization 56.2%

A trial of the same ECO on run 6's database (run 6b), with a general hold repair in shift mode,
inserted 220 buffers there, among them two on ``est_ready``, whose func setup that mode cannot see:
128 ``est_data`` registers then missed func setup by up to 44.1 ps. The shift stage has since added
delay only on paths from the reset ports.

Sign-off
--------

``SIGNOFF FAIL`` with 26 checks passed and two failed:

======== ================================================================================
check    result on run 7
======== ================================================================================
ir       VDD 3.49% (24.5 mV, at the stage 3 delay-line macro) and VSS 3.56% (24.9 mV, at the
         stage 2 delay-line macro), against 3%; run 6's wider straps gave 1.85%
slack    hold -4.4 ps at SS in func and shift, from ``scan_in[1]`` to the first flop of its
         chain and one more endpoint; OpenRCX had shown +0.9 ps
======== ================================================================================

DRC passed (M6.W.2 and M7.W.2 are gone; the deck ran on 80 of 400 windows). Setup +32.9 ps at SS;
hold at FF +0.2 ps; power 70.0 mW at TT; port-register skew 18 ps; clock slew 34.6 ps; LVS by
tracing; gate-level bench from random starts; 28 of 30 mutants. The own checks of ``make signoff``
all passed: no shape above M7 and none in the keep-out of the GDS, the floorplan, scan shift through
all eight chains of the final netlist, the four-state reset check, SLVT 8.0% of 67,749 cells, and
each check failing on its planted fault.

What changed for run 8
----------------------

- M6 takes two pairs of 0.624 um straps in every 5.376 um, and each M7 column seven straps of
  0.624 um. The second M6 pattern lays a pair 1 um above the keep-out's north edge, which replaces
  the M6 closing strap.
- The shift ECO stage also delays the scan inputs' paths, which carry nothing in func, until shift
  hold keeps 10 ps at both corners.
