Girasol-CHEST interface
=======================

The block ``chest`` is the uplink MU-MIMO channel estimator of one receive chain and one 80 MHz
segment. This manual gives what is seen at its ports and registers. The processing behind them, the
number formats and the cycle budget are in the Girasol-CHEST specification.

Every port is synchronous to ``clk`` except the AXI4-Lite port, which is synchronous to ``aclk``.
All handshakes follow the usual valid/ready rule: a transfer completes on a rising clock edge at which
both valid and ready are high. A source must hold valid and its data until the transfer completes.
The block never makes its own valid depend on the sink's ready.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==============================================================
port            dir   width  function
=============== ===== ====== ==============================================================
clk             in    1      core clock, 1.0 GHz
aclk            in    1      AXI4-Lite clock, 500 MHz, divided from ``clk`` in the SoC; its
                             rising edges fall on alternate rising edges of ``clk``
rst_n           in    1      core reset, active low, asserted asynchronously
aresetn         in    1      register file reset, active low, asserted asynchronously
scan_en         in    1      scan shift enable; 0 in functional operation
scan_mode       in    1      scan test mode; 0 in functional operation
scan_in         in    8      scan chain inputs
scan_out        out   8      scan chain outputs; 0 in the RTL, driven by the chains after
                             scan insertion
=============== ===== ====== ==============================================================

Tone input (west)
~~~~~~~~~~~~~~~~~

=============== ===== ====== ==============================================================
port            dir   width  function
=============== ===== ====== ==============================================================
tone_valid      in    1      a tone is offered
tone_ready      out   1      the block accepts a tone
tone_data       in    32     the tone: I in bits 31:16, Q in bits 15:0, two's complement
tone_symbol     in    2      LTF symbol index, 0 to 3
tone_index      in    9      tone index k on the 512-tone grid, 0 to 511
tone_last       in    1      the last tone of the PPDU
=============== ===== ====== ==============================================================

``tone_ready`` is high exactly when all of these hold: the core is out of reset, a descriptor is
held in the next-PPDU set, the despread memory is free, and no tone was accepted in the previous
cycle. The memory counts as free from the cycle in which the previous PPDU frees it until a tone
with ``tone_last`` is accepted, so it stays free while the tones of a PPDU arrive. The block
therefore accepts at most one tone every two cycles, and a source may offer a tone in every cycle.
After a tone with ``tone_last`` is accepted, ``tone_ready`` stays low until the descriptor of the
following PPDU has arrived and the despread memory is free, in cycle 512 x ``N_USERS`` of that
PPDU's third round (Girasol-CHEST specification, Schedule and interlocks).

The symbols of one PPDU arrive in order, 512 tones each, and the tones within a symbol may come in
any order. The PPDU has exactly ``512 x N_LTF`` tones, and the last one carries ``tone_last``.

Descriptor input (west)
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==============================================================
port            dir   width  function
=============== ===== ====== ==============================================================
desc_valid      in    1      a descriptor beat is offered
desc_ready      out   1      the block accepts a beat
desc_data       in    64     the beat
desc_last       in    1      the last beat of the descriptor
=============== ===== ====== ==============================================================

A descriptor is seven beats long. ``desc_ready`` is high while the core is out of reset and the
next-PPDU set is empty. The set is filled when a descriptor's seventh beat is accepted without a
framing error, and it is emptied at the edge that begins that PPDU's first round, so ``desc_ready``
is high in the round's first cycle (the set is then copied to the active set). Beats are accepted
one a cycle while the set is empty.

==== ================ =================================================================
beat bits             field
==== ================ =================================================================
0    1:0              ``N_USERS - 1``: 0 to 3 give one to four users
0    3:2              LTF symbol count code: 0 gives ``N_LTF`` = 1, 1 gives 2, 2 gives 4;
                      3 is a framing error
0    63:4             reserved, ignored
1    31:0, 63:32      c(0,1), c(0,2)
2    31:0, 63:32      c(0,3), c(1,0)
3    31:0, 63:32      c(1,2), c(1,3)
4    31:0, 63:32      c(2,0), c(2,1)
5    31:0, 63:32      c(2,3), c(3,0)
6    31:0, 63:32      c(3,1), c(3,2)
==== ================ =================================================================

Each leakage coefficient c(u,v) has I in its bits 31:16 and Q in bits 15:0, two's complement, with
14 fractional bits. Coefficients of users at or above ``N_USERS`` are ignored.

A descriptor has a framing error, sets status bit ``DESC_FRAMING`` and is discarded when any of
these is true:

- ``desc_last`` is high on a beat other than the seventh;
- the seventh beat has ``desc_last`` low; beats are then discarded up to and including the next beat
  with ``desc_last`` high, and counting starts again after it;
- the LTF code is 3, or ``N_LTF`` is less than ``N_USERS``.

After a framing error the tones that follow are paired with the next descriptor accepted without a
framing error, so tones and descriptors stay out of step until ``rst_n`` resets the block and both
sources together (Resets).

Estimate output (east)
~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==============================================================
port            dir   width  function
=============== ===== ====== ==============================================================
est_valid       out   1      an estimate word is offered
est_ready       in    1      the detector accepts the word
est_data        out   128    user u in bits 32u+31 to 32u: I in the upper 16 bits, Q in the
                             lower 16 bits
est_last        out   1      the word of tone 511
=============== ===== ====== ==============================================================

Each PPDU gives 512 words, tones 0 to 511 in order, with the estimates of its third round. Lanes of
users at or above the PPDU's ``N_USERS`` are zero. ``est_ready`` may be low for any number of
cycles, and the block then holds the word. While ``est_ready`` is high the block sends one word a
cycle. ``est_valid`` is low while the core is in reset.

AXI4-Lite (north, aclk)
~~~~~~~~~~~~~~~~~~~~~~~

The port is an AXI4-Lite subordinate with a 12-bit byte address and 32-bit data. ``s_axi_awprot``
and ``s_axi_arprot`` are ignored. The two low address bits are ignored. ``s_axi_wstrb`` selects the
bytes written. ``s_axi_bresp`` and ``s_axi_rresp`` are always 0 (OKAY).

================ ===== ====== ================================================
port             dir   width  function
================ ===== ====== ================================================
s_axi_awvalid    in    1      write address valid
s_axi_awready    out   1      write address ready
s_axi_awaddr     in    12     write address
s_axi_awprot     in    3      ignored
s_axi_wvalid     in    1      write data valid
s_axi_wready     out   1      write data ready
s_axi_wdata      in    32     write data
s_axi_wstrb      in    4      byte strobes
s_axi_bvalid     out   1      write response valid
s_axi_bready     in    1      write response ready
s_axi_bresp      out   2      0
s_axi_arvalid    in    1      read address valid
s_axi_arready    out   1      read address ready
s_axi_araddr     in    12     read address
s_axi_arprot     in    3      ignored
s_axi_rvalid     out   1      read data valid
s_axi_rready     in    1      read data ready
s_axi_rdata      out   32     read data
s_axi_rresp      out   2      0
================ ===== ====== ================================================

The write address and write data may arrive in either order or together. The register is written
in the ``aclk`` cycle after both have been accepted, and it takes the new value at the edge that
ends that cycle, which is the edge at which ``s_axi_bvalid`` rises.

A read returns the values held in the ``clk`` cycle that ends at the edge at which its address is
accepted (``s_axi_arvalid`` and ``s_axi_arready`` high). ``s_axi_rvalid`` rises at that same edge,
and the data is held until ``s_axi_rready`` is high. This holds for every register, including
STATUS, PPDU_COUNT and LAST_LATENCY, which are held in the ``clk`` domain. A read whose address is
accepted at or before the edge at which a write's ``s_axi_bvalid`` rises therefore returns the
value from before that write, and a read accepted at a later edge returns the new value.

One write and one read can be outstanding at a time: ``s_axi_awready`` and ``s_axi_wready`` stay
low while a write response waits, and ``s_axi_arready`` stays low while read data waits. Reads and
writes are independent, so a read and a write can complete in the same ``aclk`` cycle. Every ready
and valid output of the port is low while the register file is in reset.

Registers
---------

Addresses are byte offsets. Unlisted addresses read as 0 and ignore writes. Fields not listed read
as 0.

======= ============== ====== ===========================================================
offset  name           access function
======= ============== ====== ===========================================================
0x000   ID             RO     0x43484531
0x004   PARAMETERS     RO     bits 3:0 ``FFT_WIDTH``, bits 7:4 revision (1)
0x008   CONTROL        WO     bit 0 COMMIT: writing 1 copies the shadow configuration to the
                              pending configuration; reads as 0
0x00C   TAP_WINDOW     RW     bits 8:0 window start (reset 496), bits 22:16 window length
                              (reset 64)
0x010   SCALE_INVERSE  RW     bits 8:0 scaling schedule of the inverse transform (reset 0x1FF)
0x014   SCALE_FORWARD  RW     bits 8:0 scaling schedule of the forward transform (reset 0x000)
0x018   STATUS         RW1C   sticky bits 5:0 and state bits 11:8, listed below
0x01C   PPDU_COUNT     RO     PPDUs whose last estimate word has been sent, modulo 2^32
0x020   LAST_LATENCY   RO     cycles of ``clk`` from the last tone to the last estimate word,
                              of the latest such PPDU, modulo 2^32
0x024   LATENCY_LIMIT  RW     bits 15:0 latency limit in ``clk`` cycles (reset 15,000)
======= ============== ====== ===========================================================

TAP_WINDOW, SCALE_INVERSE and SCALE_FORWARD read back the shadow configuration. A window length
of 0 is used as 1, and a length above 64 as 64; the register still reads back the value written.

LATENCY_LIMIT is held in the ``aclk`` domain and used by the core directly. Byte strobe 0 writes
bits 7:0 and byte strobe 1 writes bits 15:8. No value is reserved. A limit of 0 makes every PPDU
set LATENCY_OVER, because a latency is at least one cycle, and a limit of 65,535 leaves it clear
unless a latency exceeds 65,535 cycles.

STATUS
~~~~~~

=== ================= ====== ================================================ ===================
bit name              access set by                                           set at the end of
=== ================= ====== ================================================ ===================
0   DESPREAD_SAT      W1C    a despread accumulation saturated                cycle e+5
1   ENGINE_SAT        W1C    the cancellation output, a butterfly or a        a cycle of the
                             twiddle product saturated                        round in which it
                                                                              saturates
2   TONE_COUNT        W1C    a PPDU's last tone was accepted with a tone      cycle e+2
                             count other than ``512 x N_LTF``
3   SYMBOL_INDEX      W1C    a tone's symbol differs from the symbol in       cycle e+2
                             progress, or is not below ``N_LTF``
4   DESC_FRAMING      W1C    a descriptor had a framing error                 cycle e+1
5   LATENCY_OVER      W1C    a PPDU's latency, modulo 2^32 as LAST_LATENCY    cycle A+2
                             gives it, was above LATENCY_LIMIT
8   CAPTURE_BUSY      RO     a PPDU's tones are in the despread memory, from
                             the second cycle after its first tone is
                             accepted until the memory is free for the next
                             PPDU. Between PPDUs sent back to back it is 0
                             for two cycles only.
9   ENGINE_BUSY       RO     a PPDU is in its rounds
10  READOUT_BUSY      RO     estimate words of a PPDU are waiting or being
                             sent
11  DESC_FULL         RO     the next-PPDU set holds a descriptor
=== ================= ====== ================================================ ===================

In the last column, e is the ``clk`` cycle in which the tone or beat that shows the event is
accepted. For DESC_FRAMING that is the beat that carries a misplaced ``desc_last``, or else the
seventh beat, which shows a missing ``desc_last``, the LTF code and the user count. For TONE_COUNT
it is the last tone. Cycle A of LATENCY_OVER is given below.

The symbol in progress is the number of tones already accepted for the PPDU, divided by 512. A tone
whose symbol is at or above ``N_LTF`` is accepted and counted but not written, and if it carries
``tone_last`` it still ends the PPDU. Any other tone with the wrong symbol is processed with the
symbol that it carries.

A write of 1 to a W1C bit, with byte strobe 0 set, acts in exactly one ``clk`` cycle, the one that
begins at the edge at which ``s_axi_bvalid`` rises for that write. The bit is cleared at the end of
that cycle if it holds 1 from that edge or earlier. An event in any later cycle sets the bit again
as usual.

A PPDU's ``est_last`` word is accepted in ``clk`` cycle A. PPDU_COUNT counts the PPDU and
LAST_LATENCY takes its latency at the end of cycle A+1, as in revision 0. LAST_LATENCY is a 32-bit
count that wraps at 2^32, like PPDU_COUNT. In cycle A+2 the core compares LAST_LATENCY with the
LATENCY_LIMIT value held in that cycle, zero-extended, and sets LATENCY_OVER at the end of the cycle
if LAST_LATENCY is greater. A latency equal to the limit leaves the bit clear. A STATUS read whose
address is accepted at or before the edge that ends cycle A+2 returns LATENCY_OVER without this
PPDU's result, and a read accepted at a later edge returns 1 if the PPDU set it. If the core is in
reset in cycle A+1 or A+2, the comparison is dropped and the bit is not set.

The comparison uses the wrapped count, which is a known limitation. A PPDU held up for 2^32 + 5
cycles (about 4.3 s of ``est_ready`` low) reads 5 in LAST_LATENCY and leaves LATENCY_OVER clear at
a limit of 15,000.

Collisions and ordering
-----------------------

================================================= ==================================================
case                                              outcome
================================================= ==================================================
read of a register whose address is accepted      the read returns the value before the write
at the edge at which a write of that register
raises ``s_axi_bvalid``
the core sets a sticky bit in the ``clk`` cycle   the bit stays set, because a set wins over the
in which a write of 1 to it acts                  clear
an error on either ``clk`` phase relative to      the sticky bit is set; status is held in the
``aclk``                                          ``clk`` domain and read as a level
shadow registers written while a PPDU is in       no effect on any PPDU until COMMIT is written
flight
COMMIT written while a PPDU is in flight          the PPDU keeps the configuration that it latched;
                                                  the pending set applies from the next PPDU whose
                                                  first round starts after the commit
COMMIT whose ``s_axi_bvalid`` rises at the edge   that PPDU latches the pending set from before the
that begins a PPDU's first round                  commit
LATENCY_LIMIT written in the ``clk`` cycle in     the PPDU is compared with the new limit if the
which a PPDU's ``est_last`` word is accepted      register takes it at the edge that ends that
                                                  cycle or the next one, and with the old limit if
                                                  it takes it two ``clk`` cycles later
a write of 1 to LATENCY_OVER near the             if the write's ``s_axi_bvalid`` rises at the edge
comparison of a PPDU above the limit, whose       that ends cycle A+1, the clear acts in A+2 and
``est_last`` word is accepted in cycle A          the bit stays set. If it rises at the edge that
                                                  ends A+2 or later, the bit is cleared. If it
                                                  rises at the edge that ends A or earlier, the
                                                  write clears only an earlier set, and the bit is
                                                  set at the end of A+2.
descriptor offered while ``desc_ready`` is low    it waits; no beat is lost
tone offered while ``tone_ready`` is low          it waits; no tone is lost
``est_ready`` held low                            the word and ``est_valid`` are held; the PPDU after
                                                  it is not lost, and its second round waits for
                                                  the read-out to finish
================================================= ==================================================

Resets
------

Each reset is asserted asynchronously at its port and passes a two-flop synchronizer in its own
domain. Its clock must run while it is low, for at least four cycles. A reset reaches the logic and
the ports behind it at the second rising edge of its clock after its port is asserted, and leaves
them at the second rising edge after its port is released. The handshake outputs are low in between,
and the first transfer after the reset can complete at the third rising edge after the release.

================ ===========================================================================
reset            effect
================ ===========================================================================
``rst_n`` alone  the PPDU in flight, the despread and estimate contents, the next-PPDU
                 descriptor, the status bits and both counters are dropped, so LATENCY_OVER is
                 cleared. The shadow and pending configurations and LATENCY_LIMIT are kept. The
                 first PPDU after the reset is processed normally.
``aresetn``      the shadow and pending configurations return to their reset values,
alone            LATENCY_LIMIT returns to 15,000, and an AXI transaction in progress is
                 dropped. The register file takes its reset values at the ``aclk`` edge
                 that ends the first cycle in which the port's handshake outputs are low, so
                 LATENCY_LIMIT holds 15,000 from that edge. The PPDU in flight finishes with
                 the configuration that it latched, and its comparison uses the LATENCY_LIMIT
                 value held in the cycle of the comparison. The status bits, LATENCY_OVER
                 included, and the counters are kept.
================ ===========================================================================

``rst_n`` is also the reset of the tone source, the descriptor source and the detector. The block
drops what it held, but the ports carry no marker that would let it tell the rest of a PPDU or a
descriptor from a new one, so each source abandons what it was sending when ``rst_n`` is asserted:

- the tone source drops the PPDU in progress, and after the release its first tone is the first
  tone of a PPDU whose descriptor is offered after the release;
- the descriptor source drops a descriptor partly or wholly sent, including one already held in the
  next-PPDU set, and after the release its first beat is beat 0 of a new descriptor;
- the detector drops the words of a PPDU whose read-out the reset cut; the next word that it
  receives is tone 0 of a new PPDU.

A source that went on where it stopped would have its remaining tones captured as the next PPDU and
its remaining beats read as a new header, and every later PPDU would be paired with the wrong
descriptor until the sources were reset together.

Revisions
---------

This manual and the Girasol-CHEST specification describe revision 1 of the block, which releases
1.1 and 1.2 carry. Revision 0 is release 1.0. It has no LATENCY_LIMIT register, its STATUS bit 5 and PARAMETERS
bits 7:4 read 0, and writes to offset 0x024 and to STATUS bit 5 have no effect. No port differs
between the revisions. The rows and paragraphs below are the only parts of this manual that are
new in revision 1:

========================= ==================================================================
section                   new in revision 1
========================= ==================================================================
Registers                 row LATENCY_LIMIT, PARAMETERS bits 7:4, STATUS bit 5 in the STATUS
                          row, and the paragraph on LATENCY_LIMIT
STATUS                    row LATENCY_OVER, and the paragraphs on the comparison and on its
                          known limitation
Collisions and ordering   rows of the LATENCY_LIMIT write and of the LATENCY_OVER clear
Resets                    LATENCY_LIMIT and LATENCY_OVER in both rows
========================= ==================================================================

From release 1.2 on, PARAMETERS bits 7:4 are set by wiring alone. Each bit is taken from one cell
of a pair of tie cells, a tie-high and a tie-low side by side, so a later release that changes only
the metal layers can give the field a new value. A reset has no effect on the field.

Integration
-----------

The SoC carries eight instances of the block, one for each receive chain and 80 MHz segment. Each
instance is placed from the abstract and timed with the views below. The SoC meets the conditions
of this section around every instance, because the block's own checks cannot see them.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 245.376 um by 153.36 um, with its origin at the south-west corner. Every signal pin
is 0.024 um wide and reaches 0.084 um into the outline from its edge. No pin lies on the south
edge.

============================================= ===== ===== ==================== ===== ======
ports                                         edge  layer span (um)            clock budget
============================================= ===== ===== ==================== ===== ======
``tone_*``, ``desc_*``                        west  M4    y 74.592 to 85.368   clk   450 ps
``est_*``                                     east  M4    y 72.576 to 85.08    clk   550 ps
``s_axi_*``                                   north M5    x 101.472 to 114.264 aclk  900 ps
``scan_in``, ``scan_out``                     north M5    x 101.472 to 114.264 clk   500 ps
``clk``, ``aclk``, ``rst_n``, ``aresetn``     north M5    x 101.472 to 114.264
``scan_en``, ``scan_mode``                    north M5    x 101.472 to 114.264
============================================= ===== ===== ==================== ===== ======

The budget is the time that the logic outside a port may take in the functional mode, on inputs and
outputs alike, counted from the mean clock arrival at the block's registers (Girasol-CHEST
specification, Clocks, resets and modes). The scan ports are idle in that mode. In the shift mode
every port has 2.0 ns of its 10 ns cycle. The block was closed with every input driven by a
BUFx4_ASAP7_75t_L and every output loaded with 5 fF. The timing views give the port arcs against
input slew and output load, so the SoC top times its own drivers and loads with them.

Keep-out
~~~~~~~~

The keep-out is the south-east corner from x = 196.29 um to the east edge and from the south edge to
y = 51.3 um, one fifth of the width by one third of the height rounded outward to the site and row
grid. The block has no cell, pin, wire or strap in it on any layer. The SoC places the voltage and
thermal monitor of the instance there, and nothing else.

The abstract obstructs the whole outline on M1 to M7, and the keep-out on the cut layers V1 to V6 as
well, so the SoC router takes none of its own nets across the corner. The kit's technology defines
no overlap layer, so the abstract cannot give the outline as an L shape. The SoC flow must therefore
let the monitor and its wiring overlap the block's outline and obstruction inside the keep-out.

Supply
~~~~~~

The package's feed points land on M7 over the block. The block's M7 carries a VDD column every
40 um at x = 20 + 40k um and a VSS column 20 um east of each. A column is seven straps of 0.624 um,
0.96 um apart, and the feed point lies on its middle strap. No feed point lies in the keep-out, and
the VSS column at x = 240 um has none.

===== ========================= ================ ======
rail  x (um)                    y (um)           points
===== ========================= ================ ======
VDD   20, 60, 100, 140, 180     20, 60, 100, 140 20
VDD   220                       60, 100, 140     3
VSS   40, 80, 120, 160          20, 60, 100, 140 16
VSS   200                       60, 100, 140     3
===== ========================= ================ ======

The abstract has the pins VDD (power) and VSS (ground) with one port at each feed point, a square of
0.624 um on M7 centred on it.

The static drop is limited to 3% of the supply on each rail, 18.9 mV at the slow corner's 0.63 V,
and the drops of the block and of the SoC grid add. The block's own drop, from the feed points to
its cells, is measured by sign-off at the typical corner's power (2.26% and 2.12% of 0.7 V in
release 1.0, run 13). The SoC grid, from the package to each feed point, may drop at most 18.9 mV less the block's
own drop:

===== ===================== ================
rail  block's own (run 13)  SoC grid at most
===== ===================== ================
VDD   15.8 mV               3.1 mV
VSS   14.9 mV               4.0 mV
===== ===================== ================

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

========================== =============================================================================
condition                  requirement
========================== =============================================================================
clock skew at the ports    a rising edge of ``aclk`` reaches its port at most 20 ps before or after the
                           coincident rising edge of ``clk`` at its port. The block times its paths
                           between the two clocks with that skew added to the uncertainty, and its
                           timing views carry no check for those internal paths, so the SoC top checks
                           the limit on its own clock tree.
``aclk``                   divided from ``clk`` by two, rising on alternate ``clk`` rising edges
resets                     ``rst_n`` resets the tone source, the descriptor source and the detector with
                           the block (Resets); each reset is held low for at least four cycles of its
                           running clock
scan                       ``scan_en`` and ``scan_mode`` are 0 in functional operation
========================== =============================================================================

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views from the final database.

===================== ===================================================================
view                  content
===================== ===================================================================
``chest.lef``         abstract: outline, pins, supply ports and obstructions, nothing above
                      M7
``chest.gds``         layout, nothing above M7; the memory macros are empty cells, because
                      the kit has no layout for them
``chest.v``           netlist of the final layout
``chest_ss.lib``      timing model of the functional mode at SS (0.63 V, 100 C)
``chest_tt.lib``      timing model of the functional mode at TT (0.7 V, 25 C)
``chest_ff.lib``      timing model of the functional mode at FF (0.77 V, 0 C)
``chest_ss.spef``     parasitics of the routed design at SS
``chest_tt.spef``     parasitics at TT, the same extraction
``chest_ff.spef``     parasitics at FF, the same extraction
``chest_func.sdc``    constraints of the functional mode, as the block was signed off
``chest_shift.sdc``   constraints of the shift mode, as the block was signed off
===================== ===================================================================

Each timing model is written in a session with that corner's cell libraries alone, and without the
driving cell at the inputs, which the SoC top supplies. The shift mode has no timing model. The SoC
times it from the netlist, the parasitics and the shift constraints. The kit has one set of
extraction rules, so the three parasitics files hold one extraction and RC is the same at every
corner. In the constraints each port delay refers to the clock pin of the register nearest the mean
clock arrival, which is where the budgets count from.

The memory macros have a typical view only, which serves at every corner with a 10% derate, early
and late, from the constraints. Every figure of a path through a macro is therefore an estimate.

The block closed hold with +7.3 ps at FF, its smallest margin, in release 1.0, and release 1.2
reads +0.4 ps at FF (run 16), short of its own +5 ps margin. Hold inside a block can
read a few picoseconds worse in flat timing at the top than in the block alone, so the SoC top
should time the instances flat at FF, from the netlist and parasitics, rather than from the timing
models alone.

Release 1.1
~~~~~~~~~~~

Release 1.1 is revision 1 (Revisions), made as a functional ECO on the final layout of release 1.0.
For the SoC top it changes the following:

- No port is added, removed or changed, and the outline, pins, keep-out, feed points and obstructions
  are those of release 1.0. The abstract is byte-equal to release 1.0's.
- Every hand-off view is renewed from release 1.1's final database and replaces release 1.0's. The
  timing models, netlist and parasitics differ where the new register and its read path were placed,
  so the SoC top times release 1.1 from its own views.
- Firmware finds LATENCY_LIMIT at 0x024 and LATENCY_OVER in STATUS bit 5, and tells the revisions
  apart by PARAMETERS bits 7:4.

Release 1.0 carries no spare cells. The ECO therefore places new standard cells, and removes cells
that nothing reads any more, so it changes the base layers as well as the metal and is not a
metal-only change. Every release 1.0 cell that remains keeps its place, and the 27 new flops join
the scan chain of their nearest flop. All of them lie beside the register file, so chain 7 holds
826 flops and the other seven hold 799 each.

Release 1.2
~~~~~~~~~~~

Release 1.2 is revision 1 (Revisions) on new base layers, built from its own RTL in one flow. It
carries spare cells and a revision field that the metal layers set, so that the next fix can be
made in metal alone. For the SoC top it changes the following:

- No port is added, removed or changed. The outline, core, pins, pin order, macro places, keep-out
  and feed points are those of releases 1.0 and 1.1. The frozen check of sign-off compares the
  final layout with the released die, core and pins and passes on ports, pins, pin order and
  outline, so the abstract places as before.
- Every hand-off view is renewed from release 1.2's final database and replaces release 1.1's,
  because every standard cell is placed anew. The SoC top times release 1.2 from its own views.
- Firmware sees release 1.1's registers. PARAMETERS reads revision 1 in both releases.
- The spare cells are 1,200 cells in 75 groups, 1.76% of the standard cells (run 16; Girasol-CHEST
  specification, Spare cells and the revision field). Their inputs are tied, their outputs open and the spare flops' clocks
  tied off, so they are off every clock tree and every scan chain and have no timing path. They add
  leakage only.

A metal-only fix of release 1.2 rewires spare cells that lie beside the logic it changes and, where
it changes the register map, the revision field's pairs. It keeps every cell in its place, so the
base layers of release 1.2 serve the fixed block, and the SoC top needs the new views of the fix but
no new abstract.

