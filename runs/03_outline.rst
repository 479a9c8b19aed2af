Run 3: outline from 53% utilization
===================================

Run 2 placed the block on the planned outline of 235.008 x 146.88 um, where the cells, taps and
macros filled 57.7% of the core less the keep-out after the floorplan and 59.2% after placement,
against the 53% of the requirements. The outline was therefore sized from the synthesized netlist of
run 2: 17,768 um2 at 53% needs 33,525 um2 of core less keep-out, which at 1.6:1, a core margin of
2.16 um and whole rows and sites is 244.944 x 153.09 um (567 rows of 0.27 um).

The first placement on that outline failed the floorplan check:

::

  floorplan: FAIL pin sides
      s_axi_rdata[18] not on the north edge at 115.104 153.006
  floorplan: FAIL macros R0 or MY, legal
      u_capture.u_despread_hi.u_macro leaves the core
      u_capture.u_despread_hi.u_macro is not against the north edge

``place_macro`` snaps the lower edge to the row grid, and the 84 um macros are no whole number of
0.27 um rows, so their tops rose 30 nm above the core. The floorplan now sets each macro's exact
location after ``place_macro``. The north pin region was exactly 0.34 to 0.47 of the width, and the
last pin's shape crossed its edge; the region now keeps 1 um inside those bounds.

After both fixes:

::

  floorplan: cells, taps and macros 17777 um2, 53.1% of 33507 um2
  place: utilization 54.4%, target density 0.66
  mode func, corner SS, placement parasitics, ideal clocks
    clk   setup WNS     38.3 ps TNS        0.0 ps, hold WNS    17.4 ps TNS      0.0 ps, 7408 endpoints
    aclk  setup WNS    609.3 ps TNS        0.0 ps, hold WNS    33.7 ps TNS      0.0 ps, 173 endpoints
  mode shift, corner SS, placement parasitics, ideal clocks
    clk   setup WNS   5553.5 ps TNS        0.0 ps, hold WNS    17.4 ps TNS      0.0 ps, 3902 endpoints

======================== ============ ============
figure                   run 2        run 3
======================== ============ ============
outline (um)             235 x 147    245 x 153
utilization, floorplan   57.7%        53.1%
utilization, placement   59.2%        54.4%
func setup WNS (ps)      -28.4        +38.3
func setup TNS (ps)      -117.0       0
hold WNS at SS (ps)      +11.7        +17.4
======================== ============ ============

The lower density gave the placer room, and setup is met at placement with ideal clocks. Every
floorplan check passes except the scan chains, which are not stitched yet and are reported as not
checked. Not run: the clock tree, routing, the fast corner and the power grid's drop.
