Girasol-CHEST specification
===========================

Girasol-CHEST estimates the uplink MU-MIMO channel of one receive chain and one 80 MHz segment of a
Wi-Fi 7 access point. For each trigger-based PPDU it takes the HE-LTF tones of a 512-tone grid (2x
LTF), despreads them with the P matrix into up to four single-stream user estimates, smooths each
estimate in the transform domain, refines it twice by subtracting the leakage of the other users,
and sends the result to the detector, four users of one tone per cycle. The SoC has eight instances,
one per receive chain and segment.

The block is one level, ``chest``, hardened flat on ASAP7 with the metal stack cut at M7. It runs at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Ports and registers, and what revision 1 added to
them, are given in the Girasol-CHEST interface manual.

Releases
--------

================ ========== ===================================================================
release          revision   layout
================ ========== ===================================================================
1.0              0          the first layout from RTL
1.1              1          a functional ECO on release 1.0's final layout
1.2              1          new base layers from revision 1's RTL, with spare cells and a
                            revision field set in metal
================ ========== ===================================================================

Revision 1 adds the latency limit (LATENCY_LIMIT, and LATENCY_OVER in STATUS) and the revision
field of PARAMETERS. It entered the sources after the RTL of release 1.0 was frozen, as patches that
built release 1.1 on release 1.0's layout. Release 1.1's function was signed off on that layout and
rebuilt from a fresh clone with every database equal (runs 14 and 15), so release 1.2 takes that
function into the RTL itself and changes nothing else in it but the revision field's tie cells.
Building release 1.1 means building release 1.0 first, which took 5 h 33 min in run 15, and neither
release has spare cells, so any later fix of either changes the base layers.

Processing of one PPDU
----------------------

1. The descriptor arrives and is held in the next-PPDU set. It gives ``N_USERS`` (1 to 4),
   ``N_LTF`` (1, 2 or 4, at least ``N_USERS``) and the leakage coefficients c(u,v).
2. The tones arrive, at most one every two cycles. Tone capture scales each tone by 1/``N_LTF`` and
   adds it into the despread memory with the sign P(u,n) of every user. After the last symbol the
   despread word of tone k holds H0(u,k) for every user u.
3. Round 1 starts when the last tone has been written and the previous PPDU's last estimate has
   been written to its bank, where a next round of that PPDU would start. At the edge that begins
   the round, the next-PPDU set is copied to the active set and the pending configuration is
   latched, with the values held in the cycle before it.
   The engine runs the inverse transform of every user, then the forward transform of every user.
   Truncation keeps the taps of each inverse transform that fall in the tap window. The forward
   transform of user u reads the window, with zeros elsewhere, and writes its output into the lane
   of user u in an estimate bank.
4. Rounds 2 and 3 are the same, except that the engine input of user u is H0(u,k) minus the sum over
   the other users v of c(u,v) times the previous round's estimate of v at tone k.
5. When the last estimate of round 3 is written, the bank is handed to read-out, which sends tones
   0 to 511 in order.

Three rounds always run, so the latency of a PPDU alone depends only on ``N_USERS`` and, with two users, on the tap window. One PPDU at a
time is in the engine. The next PPDU is captured as soon as the despread memory is free.

Units
-----

===================== ==================== ==============================================================
unit                  module               function
===================== ==================== ==============================================================
tone capture          ``chest_capture``    tone and descriptor ports, next-PPDU descriptor set, P-matrix
                                           sign, pre-shift, read-modify-write of the despread memory
leakage cancellation  ``chest_cancel``     natural-order reads of the despread memory and the previous
                                           bank, twelve real 16 x 16 products a cycle, rounding to the
                                           engine input
transform engine      ``chest_fft``        radix-2^2 single-path delay feedback pipeline of nine stages,
                                           both directions, start-token control
tap truncation        ``chest_taps``       window test, tap memory, write buffer, forward-transform reads
sequencer             ``chest_sequencer``  rounds and users, bank selection, interlocks, active
                                           descriptor set, latched configuration, sticky status bits,
                                           PPDU count and latency, latency limit check
estimate read-out     ``chest_readout``    lane merge into the banks, bank ping-pong, east port with a
                                           skid buffer
registers             ``chest_regs``       AXI4-Lite register file in the ``aclk`` domain, shadow
                                           configuration, LATENCY_LIMIT
===================== ==================== ==============================================================

Macros and special cells are used only through wrappers: ``chest_sram_256x128``,
``chest_sram_256x64``, ``chest_rf_128x64``, ``chest_rf_64x64``, ``chest_clock_gate`` and
``chest_reset_sync``.

Memories
--------

============== ======================== ========= ==========================================================
memory         macro                    instances word
============== ======================== ========= ==========================================================
despread       fakeram_256x128          2         tone k, lanes of users 0 to 3; the low macro holds tones
                                                  0 to 255, the high macro 256 to 511
estimate banks fakeram_256x128          4         as the despread memory; bank X and bank Y are a low and a
                                                  high macro each
delay line 256 fakeregfile_128x64       1         two samples a word, engine stage 1
delay line 128 fakeregfile_128x64       1         one sample a word, engine stage 2
delay line 64  fakeregfile_64x64        1         one sample a word, engine stage 3
taps           fakeram_256x64           1         one tap a word; words 64u to 64u+63 belong to user u
============== ======================== ========= ==========================================================

A 128-bit word of the despread memory or of a bank holds user u in bits 32u+31 to 32u, with I in the
upper and Q in the lower 16 bits, as on the estimate port. A tap word holds I in bits
``2W-1`` to ``W`` and Q in bits ``W-1`` to 0 (``W`` is ``FFT_WIDTH``), with zeros above.

The single-port macros have no write mask, so a bank lane is written by read-modify-write. The
engine's outputs leave in bit-reversed order and alternate between the low and the high macro, so
each macro is read in one cycle and written in the next, once every two cycles. No other access may
go to a bank while a round writes it.

Number formats
--------------

Ports and memories carry 16-bit I and Q. Inside the engine every component has ``W`` =
``FFT_WIDTH`` bits (planned 12, accepted 11 to 14); the width changes no latency.

Two operations are used throughout:

- ``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for s of 1 or more, and x for s = 0 (round half
  up, by an arithmetic shift);
- ``sat(x, B)`` clamps x to the range -2^(B-1) to 2^(B-1)-1. Where a saturation changes a value it
  sets the status bit named in the step.

Despread
~~~~~~~~

With ``s = log2(N_LTF)``, a tone y at tone k that carries symbol n is first scaled to
``y' = rnd(y, s)``, for I and Q separately. For each user u below ``N_USERS``, the lane is then

- for n = 0: ``lane(u,k) = sat(P(u,n) y', 16)``;
- for n above 0: ``lane(u,k) = sat(lane(u,k) + P(u,n) y', 16)``;

and lanes at or above ``N_USERS`` are written 0 by symbol 0. Saturation sets ``DESPREAD_SAT``. P is
the HE-LTF mapping matrix of IEEE Std 802.11ax-2021, clause 27.3.11.10, of size ``N_LTF`` (user u is
row u, symbol n is column n):

========== ==============================================
``N_LTF``  P
========== ==============================================
1          [ 1 ]
2          [ 1 -1 ; 1 1 ]
4          [ 1 -1 1 1 ; 1 1 -1 1 ; 1 1 1 -1 ; -1 1 1 1 ]
========== ==============================================

Engine input
~~~~~~~~~~~~

In round r, the engine input of user u at tone k is formed from the exact sum

``a = H0(u,k) 2^14 - sum over v not u, v below N_USERS, of c(u,v) E(r-1, v, k)``

where E(r-1, v, k) is the previous round's 16-bit estimate, the products are exact complex products
(I: ``c_I e_I - c_Q e_Q``, Q: ``c_I e_Q + c_Q e_I``), and the sum is empty in round 1. The input is
``x = sat(rnd(a, 30 - W), W)`` for I and Q, and saturation sets ``ENGINE_SAT``. In round 1 this is
H0 rounded to ``W`` bits.

Transform
~~~~~~~~~

The forward transform of a block x[0..511] is the radix-2^2 decimation-in-frequency algorithm below.
It works in place on an array a, which starts as x, and leaves X[k] at position ``bitreverse9(k)``.
Positions leave the engine in order, so the output order is bit-reversed.

Stages 1 to 8 form four pairs. Pair p (p = 0 to 3) works on sub-blocks of ``B = 512 / 4^p``
positions (512, 128, 32, 8). A position i in a sub-block is split as ``i = c1 B/2 + c2 B/4 + c3``,
with c1 and c2 being 0 or 1 and c3 below B/4.

1. Stage 2p+1: for each pair of positions that differ only in c1, the sum goes to c1 = 0 and the
   difference (c1 = 0 minus c1 = 1) to c1 = 1.
2. Stage 2p+2: for each pair of positions that differ only in c2, with the value at c2 = 1 called q,
   q is replaced by -jq (I' = Q, Q' = -I) if c1 = 1. The sum goes to c2 = 0 and the difference to
   c2 = 1. The rotation is exact and is part of the butterfly.
3. Twiddle: the value at (c1, c2, c3) is multiplied by ``W_B^(c3 (c1 + 2 c2))``.

Stage 9 adds and subtracts the two positions of each sub-block of 2, with no twiddle.

Every butterfly output has one more bit than its inputs. If bit s-1 of the direction's scaling
schedule is set, stage s halves its outputs as ``floor((v + p0) / 2)``, where v is the output
component and p0 is the least significant bit of the same component of the earlier operand p (the
value at c1 = 0 in an odd stage, at c2 = 0 in an even stage). The result is saturated to ``W`` bits.
The earlier operand's bit is known before the sum, so it costs the adder nothing. Rounding halves up
instead would add a quarter of an LSB per stage, and the forward transform gathers that offset into
the tones next to tone 0: about 67 LSB of error there at ``W`` = 12, against 8 with this rule.

The twiddle ``W_B^m = exp(-j 2 pi m / B)`` is stored as two 15-bit numbers with 13 fractional bits:
``T_I = round(cos(2 pi m / B) 2^13)`` and ``T_Q = round(-sin(2 pi m / B) 2^13)``, where round takes
halves away from zero and the cosine and sine are evaluated in double precision. A product of a value
(I, Q) is ``sat(rnd(I T_I - Q T_Q, 13), W)`` and ``sat(rnd(I T_Q + Q T_I, 13), W)``. Saturation in a
butterfly or a product sets ``ENGINE_SAT``.

The inverse transform swaps I and Q at the input and at the output of the forward algorithm, and uses
the inverse scaling schedule. With the reset schedules (inverse 0x1FF, forward 0) an inverse followed
by a forward transform returns its input up to the rounding of the inverse transform, which the
unscaled forward transform amplifies.

Truncation and taps
~~~~~~~~~~~~~~~~~~~

With window start S and length L (1 to 64) from the latched configuration, the inverse output at
position t is tap ``n = bitreverse9(t)``, and its offset in the window is ``o = (n - S) mod 512``. If
o is below L, the tap is written to tap word ``64u + o``. The forward transform of user u takes
``x[n] = tap(64u + o)`` where o is below L, and 0 elsewhere. A window may wrap past 511.

Output
~~~~~~

The forward output X[k] of user u is written to lane u of tone k in the bank as ``X[k] 2^(16 - W)``
(exact). The estimate word of tone k carries the lanes of round 3, with lanes at or above
``N_USERS`` sent as 0.

Clocks, resets and modes
------------------------

================ ======= ======== =============================================================
clock            port    period   use
================ ======= ======== =============================================================
``clk``          clk     1.0 ns   core and every macro
``aclk``         aclk    2.0 ns   register file; divided from ``clk`` in the SoC, so its rising
                                  edges fall on alternate ``clk`` rising edges
================ ======= ======== =============================================================

``aclk`` is a generated clock of ``clk`` on its own port, so the paths between the domains are
synchronous and timed at 1 ns, and no synchronizer lies between them. The register file reads
status and counters from ``clk`` registers directly, and the core reads the pending configuration
and LATENCY_LIMIT from ``aclk`` registers directly. Setup uncertainty is 30 ps and hold uncertainty
8 ps on every clock.

The SoC brings ``clk`` and ``aclk`` to their ports with at most 20 ps of skew between coincident
rising edges, either way. The block cannot see that skew, and its timing views for the SoC top have
no check for its internal paths between the two clocks, so the limit is an integration requirement
that the SoC top checks at the ports. Inside the block, every path between the two clocks carries
the skew on top of the uncertainty: 50 ps for setup and 28 ps for hold, in both directions and in
both modes.

``rst_n`` resets the core and ``aresetn`` the register file. Each passes a two-flop
``chest_reset_sync`` of its own clock, and every flop that needs a reset takes it synchronously
from that output, because the kit's scan flops have no reset pin. The clock must therefore run for
at least four cycles while its reset is low. The handshake outputs of every port are forced low
after their registers while the reset behind them is asserted, and every clock gate is enabled
while its domain's reset is asserted, so that gated flops reset too. In scan mode the
synchronizer is bypassed, so the reset port controls the flops directly.

========= ============================= =====================================================
mode      clocks                        case analysis
========= ============================= =====================================================
func      ``clk`` 1.0 ns, ``aclk`` 2 ns ``scan_en`` 0, ``scan_mode`` 0
shift     both 10 ns, in phase          ``scan_en`` 1, ``scan_mode`` 1
========= ============================= =====================================================

Scan is full: every flop becomes a scan flop (SDFH) after synthesis, and eight chains are stitched
by placement, balanced to within one flop, with a lockup latch where a chain passes from one clock
to the other. Clock gates are ICG cells whose test enable is ``scan_en``. Port registers are not
gated, so their clock arrival stays near the mean. In the layout a gate with 200 registers or more
is copied, one copy with the gate's inputs for each cluster of at most 128 registers, so that every
gated tree stays small, and each gate takes its clock from the tree net that brings its registers
nearest the mean arrival of all registers.

Port budgets count from the mean clock arrival at the registers: 450 ps in and out on the west
ports, 550 ps on the east ports and 900 ps on the AXI4-Lite port, with a minimum of 0. Every port is
driven by a BUFx4_ASAP7_75t_L and loaded with 5 fF. In shift mode every port has 2.0 ns. The two
reset inputs carry the only timing exceptions: a maximum delay of one period of their own clock to
the first synchronizer stage, and no hold check, because they are asynchronous.

Size
----

The requirements estimate the block at about 47,000 cells. Every accepted width synthesizes above
that, and the count grows with ``FFT_WIDTH``, so the width is set to 11, the nearest (run 2). With
the flow's synthesis settings the RTL of run 2 gave these counts, the ten macros included:

========= ========
width     cells
========= ========
11        62,679
12        66,680
13        70,021
14        75,164
========= ========

The count by unit at width 11 comes from a hierarchical synthesis with the same settings, in which
the seven units are kept as modules and everything below them is flattened into its unit. It counts
standard cells without the macros, and the wrappers, clock gates and reset synchronizers go to the
unit that holds them. Its total is 2,497 cells (4.0%) above the flat synthesis, because no constant
or unused signal is removed across a unit's ports.

======================= ========
module                  cells
======================= ========
``chest_fft``           35,140
``chest_cancel``        14,696
``chest_capture``       5,710
``chest_readout``       3,777
``chest_taps``          2,321
``chest_sequencer``     2,191
``chest_regs``          758
``chest`` (top level)   20
total                   64,613
======================= ========

The planned size at width 11 is about 62,100 cells, which is what the flat synthesis of the flow
gives (62,116 standard cells) since the fixed top bits of the cancellation's carry-save words are no
longer registered; before that change it gave 62,673. The locked limits keep 94,000 cells, twice the
requirements' estimate, as the base of the sign-off size check, which admits a synthesized netlist
of up to 1.5 times that base.

Floorplan
---------

The die is 245.376 um by 153.36 um (1.6:1, 37,631 um2), with a core margin of 2.16 um. The
synthesized standard cells, taps and macros at ``FFT_WIDTH`` 11 cover 17,777 um2, which is 52.9% of the
core less the keep-out (33,621 um2). The height is a multiple of eight rows, so that the north
macros, whose tops meet the core edge, keep their M4 pins on the 48 nm track grid. The keep-out is the
south-east corner from x = 196.29 um and up to y = 51.3 um, which is one fifth of the width
(196.301 um) by one third of the height (51.12 um) rounded outward to the site and row grid. It holds no rows, cells, pins, routing or straps on any layer, and the row above it is
cut as well, because its lower rail would lie on the keep-out's edge.

============== ================ ================================================================
region         x (of width)     content
============== ================ ================================================================
west strip     0 to 0.13        tone and descriptor registers, capture control, west pins
despread pair  about 0.12-0.34  the two despread macros against the north edge, mirrored to face
                                each other across a 12 um channel that holds the accumulate logic
centre column  0.34 to 0.47     AXI4-Lite registers and the north pins, clock entry, registers
                                of the 128-bit buses
estimate pairs about 0.47-0.88  banks X and Y, each a facing pair with the lane merge in its
                                channel
east strip     0.88 to 1        read-out and the east pins, above the keep-out
south band     0.05 to 0.78     tap memory near the engine input, the three delay-line macros
                                beside engine stages 1 to 3, the engine stages from west to east,
                                cancellation under the centre column
============== ================ ================================================================

The macros keep R0 or MY, since their pins lie on one vertical edge in M4. The 256x128 macros are
84 um tall and stand top-aligned at the north edge, so only the engine's sample path (2 x FFT_WIDTH bits) crosses
the die, and it is registered.

Power grid
----------

Signals and supplies share M1 to M7. M1 and M2 carry the rails, M5 straps of 0.12 um every 2.688 um
(56 tracks) and M6 straps of 0.624 um, two VDD and VSS pairs in every 5.376 um (84 tracks), form the
mesh, and M5 joins the macros' M4 supply pins. M7 carries a VDD and a VSS column every 40 um, each
seven straps of 0.624 um 0.96 um apart, and the feed points land on the middle strap: one array for
each rail at a 40 um pitch, VSS offset by 20 um in x, none in the keep-out. The kit's rules allow no
wider wire than 0.64 um on M6 and M7, so width comes from more straps. Along the keep-out's north
edge an M6 pair 1 um above it, and along its west edge a pair of closing straps on M5 and M7, join
the ends that the keep-out cuts. The M6 straps take 46% of that layer, which carries about 14% of
the signal demand, and the M7 straps 22%, a layer that signals hardly use. The static drop limit is
3% of the supply on each rail; with one M6 pair in every 5.376 um and three straps in each M7
column, the drop was 3.5% (run 7).

Spare cells and the revision field
----------------------------------

Release 1.2 carries spare cells, so that a later fix can be made in metal alone, and a revision
field that such a fix can set. The spares are laid out in groups of 16 cells. The mix follows what
the revision 1 ECO added to release 1.0 (buffers 78, inverters 45, AO21 37, flops 27, NAND2 25,
OA211 23, NOR2 19, OA222 16, AND2 12, OR3 12, AOI21 12, OA21 12, OA22 11, XNOR2 10, OAI22 9) and
what small fixes usually need. The complex gates of that ECO can each be built from two or three
spares.

======= ======================= ===== ============================================================
name    cell                    width use
======= ======================= ===== ============================================================
tielo   TIELOx1_ASAP7_75t_L     0.162 ties every input of the group
inv2    INVx2_ASAP7_75t_L       0.216 inversion, short nets
inv4    INVx4_ASAP7_75t_L       0.324 inversion, longer nets
buf2    BUFx2_ASAP7_75t_L       0.270 hold delay, fanout split
buf4    BUFx4_ASAP7_75t_L       0.378 long nets, larger fanout
nand2   NAND2x1_ASAP7_75t_L     0.324 gating, enables
nor2    NOR2x1_ASAP7_75t_L      0.324 gating, enables
and2    AND2x2_ASAP7_75t_L      0.324 synchronous reset, enables
or2     OR2x2_ASAP7_75t_L       0.324 set terms, merges
aoi21   AOI21x1_ASAP7_75t_L     0.432 multiplexer halves, AO21 with an inverter
oai21   OAI21x1_ASAP7_75t_L     0.432 OA21 and OA211 with an inverter
aoi22   AOI22x1_ASAP7_75t_L     0.540 two-input multiplexers
oai22   OAI22x1_ASAP7_75t_L     0.540 OA22 and OA222 parts
xor2    XOR2x1_ASAP7_75t_L      0.648 comparisons, parity
xnor2   XNOR2x1_ASAP7_75t_L     0.648 comparisons
flop    SDFHx1_ASAP7_75t_L      1.350 state, the design's own scan flop
======= ======================= ===== ============================================================

Widths are in um. A group takes 7.236 um of row, 4.590 um in its first row and 2.646 um in the
second, and 1.954 um2. The flop is the scan flop that the design uses everywhere, so a used spare
can be threaded into a chain. The design resets its registers synchronously, so a spare flop with
a reset takes the unit's synchronized reset through ``and2`` on its data input.

Placement
~~~~~~~~~

The groups are placed after global placement, so that the points beside the register file
(``u_regs``) and the sequencer (``u_sequencer``), where fixes of control logic land, follow where
the placer put those units. Repair, legal placement and every later stage place their cells around
them. The points are chosen in three passes over the standard-cell area, which is the rows outside
the macros' 2 um halo and the keep-out:

#. every flop of the two units farther than 11 um from every point so far becomes a point;
#. a grid of 26 um over the core, centred on it, adds each of its points that falls on the
   standard-cell area and lies more than 13 um from every point of the first pass;
#. every sample of the area, 1 um apart along rows about 1 um apart, farther than 18.4 um from
   every point so far becomes a point. These fill the channels between facing macros and the
   strips along the macros and the core edge that the grid misses.

A group lies in two adjacent rows, ``tielo`` to ``oai22`` in the first and ``xor2`` to ``flop`` in
the second, centred on its point, its cells abutted and fixed. It takes the free span nearest its
point within 3 um along one of the eight nearest rows that reach it, and stays one site clear of
the taps, whose padding the legal placer checks. On release 1.0's floorplan with release 1.2's
netlist this gave 75 groups (29 for the flops, 28 on the grid and 18 for the rest of the area) and
1,200 cells, 1.76% of the standard cells of the final layout (run 16).

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every input of a group, the flop's clock, data, scan input and scan enable included, is tied to
the group's own ``tielo`` cell, and every output is open. The flops' clocks are tied off rather
than put on the tree. On the tree each spare flop would be a sink that the builder balances and
loads, and that toggles at every edge for no use, and a fix would move its leaf's skew anyway. A
tied-off flop holds a constant that nothing reads, and its data pin is an unclocked endpoint in
timing. A fix that uses a flop joins its clock pin to a leaf net of the register's own clock and
gate (for a register of ``u_regs``, an ``aclk`` leaf), and is timed at both corners as part of the
fix, since the added load moves that leaf's arrival.

Spare flops stay off the scan chains. A fix that uses one leaves it off the chains unless it also
cuts a chain between two flops of the same clock and threads the spare in, which needs no lockup
latch; the scan shift check then runs on the changed chain.

From the moment they are placed the spares and their tie nets are kept (``dont_touch``) and fixed,
so that repair, legal placement, the clock tree stage and the ECO stages pass them over. The tree
builder stops at kept flops (ODB-0370), even with their clocks tied, so the tree stage releases the
spare flops for the builder call alone and keeps them again before any repair. Legal placement
pads every cell by one site on each side, and the groups, abutted by design, are left out of that
padding. Scan stitching leaves the spare flops off the chains.

Names are ``spare_gNN_KIND`` for a cell (``spare_g07_nand2``), and ``spare_gNN_tie`` for the tie net
of group NN. A metal-only fix keeps every cell in its place, so its frozen check keeps the base
layers (same cells, same places, fill included) with no exception. A check that keeps the netlist
lists the used spares and their tie nets under ``spare_*``.

The revision field
~~~~~~~~~~~~~~~~~~

PARAMETERS bits 7:4 come from four pairs of kit tie cells in ``chest_revision``, one TIEHIx1 and
one TIELOx1 for each bit (``u_regs.u_revision.field[N].u_high`` and ``.u_low``). Each bit is wired
to one cell of its pair and the other cell's output is open. Synthesis keeps the cells (``keep``),
the placement stage keeps them and their nets before it repairs tie fanout, and it places the four
pairs abutted in one row beside the read multiplexer that loads them. The read path takes the bits
as nets, so no constant is folded into its logic. Release 1.2 reads revision 1, because its
function and register map are those of revision 1. A reset has no effect on the field.

A metal-only fix sets bit N by cutting the wire from every pin that the bit's net reaches to the
used cell of pair N and joining those pins to the other cell of the pair, which lies beside it. No
cell is added or moved. Revision 2 changes bits 4 and 5. The RTL gets the same change as the
``REVISION`` parameter of ``chest_revision``, and the reference model and the bench get the new
value, so that the equivalence check and the bench's PARAMETERS check judge the changed layout.

Limits
~~~~~~

``make check-spares`` reads a placed or routed database and fails when one of these is not met:

=============================================================== =========================
figure                                                          limit
=============================================================== =========================
spare cells, share of the standard cells (every instance but    1% to 2%
macros, taps, fill and decap, spares included)
largest distance from a flop of ``u_regs`` or ``u_sequencer``   13 um
to the centre of the nearest group
largest distance from a sample of the standard-cell area, 1 um  21 um
apart along every row, to the centre of the nearest group
=============================================================== =========================

Each distance limit is the radius of its pass plus 2 um for a group that stands off its point,
rounded up. The check also requires every group to be complete, of the listed cells, kept, fixed,
outside the halos and the keep-out, with every input on its own tie net and every output open, and
the revision pairs to be abutted, kept and fixed and to read the expected value.

Schedule and interlocks
-----------------------

The engine takes one sample a cycle. A block is 512 consecutive input samples, and every stage
follows a start token, so a block can start in any cycle after the previous block's last input. Its
outputs leave ``D_ENGINE`` cycles after its inputs, in 512 consecutive cycles.

Within a round the blocks run in this order: the inverse transforms of users 0 to ``N_USERS - 1``,
then their forward transforms. The inverse transforms follow one another without a gap. The forward
transform of user u starts when the engine input is free and the taps of user u are ready. They are
ready 3 cycles after the last output of the inverse transform of user u, or 2 cycles after the last
tap write of that user has left the write buffer if that is later. The first engine input of the
forward transform follows 6 cycles after the taps are ready, and each position is read from the tap
memory 4 cycles before it enters the engine. With three or four users the taps are ready before the
engine input is free. With one or two users the sequencer waits. With two users the reads of the
forward transform of user 0 can hold back the last tap writes of user 1, so the latency depends on
the tap window. For a PPDU alone the reference model gives 6,813 cycles with one user, 8,349 to
8,382 with two, 11,343 with three and 14,415 with four.

The next round starts when the last estimate of the round has been written to its bank, because the
lane merge of the last forward transform uses both ports of the bank that the next round reads.

Banks alternate. Round r writes the bank that round r-1 did not write, and cancellation reads the
other. Round 1 of a PPDU writes the bank that does not hold the previous PPDU's result, so the final
bank alternates between PPDUs. Round 2 writes the bank of the previous result, so it waits until the
read-out of the previous PPDU has sent its last word and starts no earlier than cycle A+2, where A
is the cycle in which that word is accepted.

The despread memory is read by the inverse transforms of all three rounds. It is free for the next
PPDU in the cycle after round 3's last despread read, which is cycle 512 x ``N_USERS`` of round 3
when the round's first read is cycle 0. ``tone_ready`` can rise and CAPTURE_BUSY falls in that
cycle.

Tap truncation writes up to 64 scattered taps of one user while the forward transform of another
user reads its taps in one or two bursts. Reads have priority, and writes wait in a buffer of 16
entries. A window of 64 taps puts at most 16 writes into any 64 consecutive output cycles. Assertions in
the RTL, which every testbench run evaluates, fail when the buffer overflows or when a forward
transform starts before its user's taps are ready.

Cycle budget
------------

The latency of a PPDU counts the ``clk`` cycles from the acceptance of its last tone to the acceptance
of its ``est_last`` word. It must be at most 15,000 cycles, because the detector buffers only one data
symbol. With four users, four symbols and ``est_ready`` held high, the RTL's pipeline gives:

================================================ ================
step                                             cycles
================================================ ================
last tone to the start of round 1                6
round 1                                          4,632
round 2                                          4,632
round 3                                          4,632
hand-off to read-out                             2
read-out of 512 tones                            511
total                                            14,415
================================================ ================

A round starts with its first despread and bank read. Its first engine input follows 5 cycles
later (one cycle of read request, the macro read, and three of the four cancellation stages), then
come ``1024 N_USERS`` input cycles, then ``D_ENGINE - 1`` cycles until the last output leaves the
engine, and then 2 cycles of lane merge until that output is in the bank. ``D_ENGINE`` is 530: the
nine stages take their delay-line depth plus one cycle each (520), the four twiddle products two
cycles each, and the input and output registers one each. The despread read-modify-write takes 6
cycles from the last tone to the start of round 1, because a tone of the same index in the next
symbol takes its sum from a bypass instead of the macro.

The margin is 3.9%, so every pipeline stage added to the engine costs three cycles and must be
counted. The reference model computes the schedule cycle by cycle from these figures and predicts
each PPDU's latency; it gives 14,415 cycles for this case, as the testbench measures.

The sequencer also holds every PPDU to LATENCY_LIMIT, which resets to 15,000. Two cycles after a
PPDU's ``est_last`` word is accepted, it compares LAST_LATENCY with the limit and sets LATENCY_OVER
if LAST_LATENCY is greater (Girasol-CHEST interface manual, STATUS). The comparison reads registers
of both domains and is timed at 1 ns like the other paths between them.

Verification
------------

The testbench compares every estimate word with the reference model. In the runs that offer tones
in every cycle, hold ``est_ready`` high and commit each configuration before its PPDU starts
(workload, users_one, users_two, window_wrap, back_to_back, full_scale and the played part of
errors), it also requires the latency of every PPDU to equal the model's prediction exactly, so a
schedule that is one cycle late in any round fails.

For revision 1 the reference model predicts LATENCY_OVER of each PPDU from its predicted latency
and the limit held in the second cycle after its ``est_last`` word, and the PARAMETERS value with the
revision field. Its tests take a limit equal to the latency, one below it, 0 and 65,535. The
testbench checks the bit against the limit that each PPDU uses, including a limit written in the
cycle of the last word and a clear that meets a set, and checks the register and both resets
alone as the interface manual gives them.

Two mutants of the mutation check survive, and no legal stimulus reaches them. Each removes the
synchronous reset of one register whose next value depends only on registers that are reset
themselves, so it differs only between the first and the second edge of a reset. A reset lasts at
least four ``clk`` cycles, so the state at release is the same as without the mutant.

============================== ===============================================================
register                       why no legal test shows the lost reset
============================== ===============================================================
``u_cancel.fetch_valid``       It loads ``read_valid`` of the sequencer, which the first reset
                               edge clears, so it holds 0 from the second edge. Its only loads
                               are ``load_valid``, which is reset, and the enable of the
                               cancellation clock gate, which the reset already holds on.
``u_fft.u_twiddle2.out_token`` It is formed from the twiddle unit's position and activity and
                               from the token of stage 2, all cleared by the first reset edge,
                               so it is 0 from the second edge. Before that it can only make
                               stage 3 take block attributes (direction, tag, scaling
                               schedule), which are used only after the next start token, and
                               that token loads them again.
============================== ===============================================================

The check on revision 1's RTL, ``signoff run signoff/chest.toml --only
lock,design,bench,coverage,mutants``, leaves these two as its survivors, mutants 7
(``out_token``) and 20 (``fetch_valid``) of its draw, as the same check on release 1.0's RTL did.
``make prove-survivors`` proves each equivalent to the RTL, with no bound, in a miter of two copies
of a scope. The units outside the scope and the memories are removed, so their outputs become inputs
shared by both copies and their inputs are compared with the scope's outputs. Both copies start from
one arbitrary state. The miter generates its inputs as the interface manual allows and assumes
nothing else: ``scan_en`` and ``scan_mode`` are 0, ``aclk`` rises on alternate ``clk`` edges in
either phase, and each reset is held low for at least four cycles of its own clock whenever it is
asserted, at power-on too. No handshake rule is imposed at any port. Every output of the scope is
equal in every cycle, at an FFT_WIDTH of 11.

========================= =========================================== ======== ===================
mutant                    scope                                       result   counterpart
========================= =========================================== ======== ===================
20, ``fetch_valid``       register file, sequencer, cancellation,     proved,  reset value 1:
                          reset synchronizers                         60 s     counterexample at
                                                                               step 10
7, ``out_token``          the engine's top logic, twiddle unit 2,     proved,  reset value 1:
                          stages 3 and 4, reset synchronizers         42 s     counterexample at
                                                                               step 7
27 of release 1.1's draw, register file, sequencer, reset             proved,  stuck at 0:
``clear_bits != 0`` stuck synchronizers                               6 s      counterexample at
at 1                                                                           step 19
========================= =========================================== ======== ===================

The proofs run ABC's signal correspondence and then PDR. For the first two the correspondence looks
four cycles deep, since their equivalence rests on the four-cycle reset. The ``out_token`` proof
also checks, as a second property of the same run, that stage 3's block attributes differ between
the copies only while stage 3 is idle, which the correspondence needs to keep the stage's datapath
equal. ``make prove-survivors-fails`` runs the counterparts, each a mutant of the same register
that a reset does expose, and each must end in a counterexample at the scope's outputs.

Mutant 20 of release 1.1's draw (``read_first`` stuck at 1 in ``chest_sequencer``) is not drawn by
the check on revision 1's RTL and is still not proved. Its scope must hold the sequencer, the
cancellation, the transform engine, the tap truncation and the read-out, because the argument rests
on the engine's 1,042 cycles from the first input of a block to its last output: while a user's read
stream is past its first tone, no inverse block of that user can end. ``make prove-read-first``
ends undecided after 600 s, as does its stuck-at-0 counterpart, so it remains a reasoned survivor.
