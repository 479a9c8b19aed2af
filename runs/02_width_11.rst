Run 2: choice of FFT_WIDTH
==========================

``FFT_WIDTH`` is the sizing parameter, accepted from 11 to 14, and it is set after the first
synthesis to come nearest the planned 47,000 cells. The RTL of commit 958dee8 was synthesized at
each width with the same flow settings (slow corner, LVT with SLVT allowed, no adder map, no ABC):

========= ========= ===================
width     cells     area with macros
========= ========= ===================
11        62,679    17,400 um2
12        66,680    17,900 um2
13        70,021    18,300 um2
14        75,164    18,900 um2
========= ========= ===================

Width 11 is nearest, so it is the default of the RTL, the flow and the test cases. Every width is
above the estimate. The engine holds about 27,000 of the cells, of which the four twiddle
multipliers take about half, and cancellation about 13,700; the structural mapping that the flow
uses for timing gives more small cells than a mapping by ABC would. The estimate is not tuned in any
other way.

At width 11 the placed design, on the planned outline of 235.008 x 146.88 um, gave:

::

  mode func, corner SS, placement parasitics, ideal clocks
    clk   setup WNS    -28.4 ps TNS     -117.0 ps, hold WNS    11.7 ps TNS      0.0 ps, 7408 endpoints
    aclk  setup WNS    598.0 ps TNS        0.0 ps, hold WNS    34.5 ps TNS      0.0 ps, 173 endpoints

The three failing endpoints are all ``u_cancel.shifted_i`` bits, reached from the carry-save
outputs ``u_cancel.leak_i``. The utilization over the core less the keep-out was 57.7% after the
floorplan and 59.2% after placement, above the 53% of the requirements, which led to run 3.

The testbench and every case were regenerated at width 11, and the whole bench passes there.
