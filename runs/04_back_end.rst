Runs 4 and 5: clock trees and routing
=====================================

Run 4 took the first back-end scripts (scan stitching, clock trees, repair at SS and FF, global
and detailed routing) through to a routed database, on the placement of the 244.944 x 153.09 um
outline. Run 5 is the same flow on the final outline of commit 19d265b.

Clock trees
-----------

The first tree hung the four banks on one far leaf net, and they were clocked 173 to 231 ps after
the registers; ``aclk`` arrived 292 ps before ``clk``. At placement every path into a macro had at
least 318 ps of setup slack and every path out at least 362 ps, while 216 macro inputs missed FF hold
by up to 18 ps. The tree stage therefore takes the ten macros' clock pins off the net before
synthesis of the tree, gives each macro a buffer of its own, and hangs it on the tree net that brings
it about 45 ps (SS) ahead of the registers that drive its inputs. A chain of BUFx2 at the ``aclk``
port brings the register file's mean arrival to that of ``clk``. Hold buffers ending at macro
inputs fell from 290 to 61; 1,129 buffers still serve scan inputs.

Global route
------------

The stock adjustment of 0.25 on every layer and the adjustments now used (M2 0.45, M3 0.35, M4 and
M5 0.2, M6 and M7 0.1) both routed with no overflow on run 4's repaired design, but the new ones cut
the M2 demand from 226,013 to 185,638 and the failing endpoints from 14 to 3. The congestion map
shows the west pin strip and the mouths of the macro channels as the hot spots.

Run 5, global route:

::

  M2              483337        181647           37.58%             0 /  0 /  0
  M3              693365        211400           30.49%             0 /  0 /  0
  M6              652130         75761           11.62%             0 /  0 /  0
  M7              671536          1709            0.25%             0 /  0 /  0
  Total          3870750        625608           16.16%             0 /  0 /  0
  5_1_grt: mode func, global-route parasitics
    setup slow  WNS      0.3 ps  TNS        0.0 ps  0 failing endpoints
    hold  slow  WNS      8.2 ps  TNS        0.0 ps  0 failing endpoints
    hold  fast  WNS      2.1 ps  TNS        0.0 ps  0 failing endpoints
    cells 67480 (taps and macros aside), hold buffers 4025, utilization 56.0%

Detailed route
--------------

Run 4 routed with no violation in 15 minutes on 8 threads (18,231 violations after the first pass,
0 after the last, 366 mm of wire). A one-off OpenRCX extraction, not yet a stage of the flow, gave
setup +11.6 ps at SS, hold +2.0 ps at SS and -0.9 ps at FF on three endpoints (tap memory data
inputs).

The first detailed route on the 153.09 um outline stopped with DRT-0255: the router found no access
to ``u_readout.u_bank_x_hi.u_macro/addr_in[4]`` and ``wd_in[103]``. Placing the macro tops exactly on
the core edge had moved them 30 nm down, and the macros' 24 nm M4 pins then lay 18 nm off the 48 nm
M4 track grid. The die height is now a multiple of eight rows (153.36 um), so the core edge, and with
it every north macro, sits on that grid.

======================= ============== ============== ==============
figure                  run 4 (grt)    run 4 (routed) run 5 (grt)
======================= ============== ============== ==============
setup WNS at SS (ps)    +0.8           +11.6          +0.3
hold WNS at SS (ps)     +5.2           +2.0           +8.2
hold WNS at FF (ps)     +1.7           -0.9           +2.1
overflow or DRC         0              0              0
cells                   67,438         67,438         67,480
utilization             56.2%          56.2%          56.0%
======================= ============== ============== ==============

Run 5 then routed in detail with no violation in 15 minutes on 8 threads (``Number of violations =
0`` after the last pass, 652,208 vias). Its timing after detailed routing has not been extracted yet.

Open: the FF hold misses of run 4 need an ECO stage, utilization after the tree lies at 56%, just
inside the 53% +/- 3 band, and shift-mode timing after the tree, extraction as a stage, GDS and the
sign-off run have not run. In run 5 the tree stage read the functional constraints just before the
scan ports got their half-cycle budget; the global route read the new ones.
