Run 1: bring-up at full size
============================

The first synthesis of the whole block at ``FFT_WIDTH`` 12 went through the floorplan, the grid,
the scan-flop swap and global placement. It used an RTL from before commit 958dee8, in which the
leakage cancellation summed its twelve products with plain adders after one pipeline stage.

Synthesis gave 71,065 cells, against the planned 47,000. The placed design missed setup badly:

::

  mode func, corner SS, placement parasitics, ideal clocks
    clk   setup WNS -349.151031 ps TNS   -63533.9 ps, hold WNS 11.852211 ps TNS      0.0 ps, 7384 endpoints
    aclk  setup WNS 526.513367 ps TNS        0.0 ps, hold WNS 42.598396 ps TNS      0.0 ps, 173 endpoints

The worst paths ran from the product registers of ``chest_cancel`` through the sum of the products
to the rounding register, about 1,240 ps of logic against 947 ps available; an earlier netlist of
the same RTL showed the same path at -292 ps. Further failures lay in the capture accumulate, in
the even butterflies of the engine and on ``est_ready`` into the read-out.

Fix
---

Cancellation now forms Booth partial products, reduces them in a carry-save tree
(``chest_carry_save``) and resolves the sum in a stage of its own, and it takes only the top
``FFT_WIDTH`` bits of each estimate, since the banks hold ``X 2^(16-W)``. The capture accumulate
reads the macro into a register before the adder, with a bypass for a tone of the same index in the
next symbol. The engine's twiddle products take two cycles. These changes went into commit 958dee8,
whose latency for four users and four symbols is 14,415 cycles.

Not checked in this run: routing, the clock tree and the fast corner.
