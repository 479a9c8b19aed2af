Run 9: a local repair at the macros' inputs
===========================================

Run 9 is run 8's database through the new last ECO stage (``flow/scripts/eco_fix.sh``), then
``RECORD=1 make signoff``; the stages up to the ECO's routing are run 8's, whose scripts they
share. Every repair before it routed the whole design again, which moved hold by several
picoseconds from one run to the next (runs 6 to 8), so this stage edits the routed database and
routes only the nets that it changes.

Why the earlier attempt to route only changed nets failed
----------------------------------------------------------

Extraction drops the router's patches from the database in memory. The first ECO scripts extracted
and then routed in the same session, and the detailed router then counted 1.7 million violations in
its first pass (run 5's database) and 687,000 (run 8's); with five nets cleared on a database read
afresh, it counted 204 after its first pass and routed them in about five minutes. The stage
therefore decides in one session, from the extracted wires, which macro inputs get how many BUFx2,
and edits and routes in another that reads the routed database as written.

Rounds
------

======= =============================================== ===========================================
round   found (OpenRCX, func)                           edit and route
======= =============================================== ===========================================
1       hold -2.8 ps at FF, 5 endpoints; 14 macro        21 BUFx2, 16 nets routed again: 220 markers
        inputs below the 5 ps margin                     after the first pass, 0 after 6.3 minutes
2       hold -7.1 ps at FF on two despread_hi inputs,    5 BUFx2, 5 nets: 117 markers, 0 after 7.0
        whose nets also feed despread_lo and lost that   minutes
        pin to a buffer in round 1; 3 inputs below 5 ps
3       hold +1.7 ps (FF), +5.6 ps (SS); no macro input  none
        below the margin
======= =============================================== ===========================================

Registers below the margin (15 to 19 of them, none failing) are left as they are. Setup by OpenRCX
stays at -10.6 ps on the two cancellation paths of run 8.

Sign-off
--------

``RECORD=1 make signoff`` ran the views, shift-mode timing, the whole sign-off and the own checks.
Its sign-off failed only on two pending rows for run 8's hold miss, under which nothing failed any
more; with those rows removed, ``signoff run signoff/chest.toml`` whole on the same database ended
``SIGNOFF PASS chest: 29 passed`` in 8.6 minutes, the record check included.

============================ =================================================================
figure                       run 9
============================ =================================================================
setup at SS, TT, FF (func)   +1.4 ps, +122.1 ps, +179.3 ps
hold at SS, TT, FF           +1.5 ps, +4.8 ps, +2.0 ps, in func and shift
static drop                  VDD 2.26% (15.8 mV), VSS 2.14% (15.0 mV)
power at TT                  70.0 mW, 48.5 mW of it the macros' stated power
clocks                       port-register skew 29 ps (at most 50), clock slew 59.2 ps at TT
                             (at most 60), latency 384 ps
cells                        62,673 synthesized, 69,228 placed
============================ =================================================================

The own checks passed: no shape above M7 and none in the keep-out of the GDS, the floorplan,
scan shift through all eight chains of the final netlist, four-state reset, SLVT 7.9% of 68,868
cells, and each check failing on its planted fault.
