Design review findings
======================

The plan was reviewed against the requirements before design work. Each finding below was shown with a
failing case, and the plan was changed as stated. No target was eased. The last column names the test
or run that covers the finding and says whether it has run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Blocks ordered user by user: the forward transform of user 0 reads tap 0 about 36 cycles before the
       inverse transform has produced it. Waiting instead costs about 547 cycles per user and round. With one
       block between them, taps 15, 47, 31 and 63 of window 0 to 63 are still buffered when the read burst
       passes them.
     - serious
     - All inverse transforms of a round, then all forward transforms. The forward transform of user u starts
       only after the last tap write of its inverse transform has retired.
     - Testbench runs users_one, users_two, window_wrap and workload, compared bit for bit with the
       reference model and with each PPDU's latency held to the schedule model exactly; RTL assertions in
       ``chest_taps`` (no buffer overflow, no forward start before the user's taps are ready). All pass.
   * - R2
     - Two PPDUs in flight: a one-user PPDU captured while a four-user PPDU is still in its forward
       transforms overwrites the user count and coefficients, and a single latency counter measures the
       wrong PPDU.
     - serious
     - Next-PPDU and active descriptor sets, one PPDU in the engine, configuration latched at round 1, last-tone
       times kept for two PPDUs.
     - Testbench run back_to_back (four users, then one, then two), each compared with the model and its
       latency held to 15,000 cycles and to the schedule model. Passes (14,415, 8,369, 8,361 cycles).
   * - R3
     - One user, four symbols, channel 10,000: the 16-bit despread lane reaches 40,000 and saturates to a wrong
       value.
     - serious
     - Each tone is shifted right by log2 of the symbol count with rounding before it is accumulated; the sum
       saturates and sets a sticky bit.
     - Model tests and testbench run full_scale with one, two and four symbols, including the saturating
       corner and the sticky bit. Both pass.
   * - R4
     - The despread slot (44.65 um) is narrower than the macro pair with its channel and halos (49.44 um), and
       cancellation in the centre column fills 62 to 73% of it where four 128-bit buses and 134 pins meet.
     - serious
     - Despread pair at 0.12 to 0.34 of the width; cancellation products in the south band under the column;
       the column keeps the AXI registers, the bus registers and the clock entry.
     - Run 3 (floorplan and global placement): macros legal, R0 or MY, against the north edge, 53.1%
       utilization, setup met at placement. Runs 4 and 5 route globally with no overflow; the congestion map
       shows the west pin strip and the mouths of the macro channels as the hot spots, not the column.
       Recorded in runs/.
   * - R5
     - Latency counted to the first ``est_valid`` (13,956 cycles) although the estimates are ready only when
       all 512 tones have left; the last beat comes at 14,467, a margin of 3.6%, not 7%.
     - moderate
     - The figure ``ready_cycles`` counts to the ``est_last`` beat, and the budget is restated.
     - Testbench run workload prints ``FIGURE ready_cycles`` for each PPDU with ``est_ready`` high and fails
       above 15,000. Passes at 14,415.
   * - R6
     - ``rst_n`` falls while read-out streams: the registered ``est_valid`` stays high until the synchronized
       reset acts, so a word is taken from logic already in reset. ``tone_ready`` likewise.
     - moderate
     - Handshake outputs are gated with the synchronized reset after their registers, and the clock runs
       during reset for at least four cycles.
     - Testbench runs reset_core and reset_axi: each reset alone in mid-traffic, no transfer while its logic
       is in reset, and an access in the first cycle after it ends. Both pass.
   * - R7
     - A one-cycle error pulse on a ``clk`` edge that is also an ``aclk`` edge is missed by the register file,
       so half of such events are lost.
     - moderate
     - Status and counters are levels in the ``clk`` domain read by the register file; requests from ``aclk``
       act once.
     - Testbench run errors raises each error on both ``clk`` phases and checks each sticky bit and the clear.
       Passes.
   * - R8
     - Flops behind a clock gate never reset, because all resets are synchronous and the gate is closed during
       reset; stale start tokens survive.
     - moderate
     - Every clock gate is enabled while its domain's synchronized reset is asserted.
     - Four-state reset simulation in Icarus (``make check-reset-x``): no control output is unknown after
       either reset, including resets in mid-traffic; passes, and a planted fault is reported. It does not
       cover the gate enables themselves: removing the reset term from any of the six clock-gate enables
       leaves every control output known, because those gates clock only data registers that are written
       before use. Sign-off's gate-level runs of every bench run on the synthesized and the final
       netlist from three random starts and from all ones pass (runs 7, 8, 12b, 12e and 13), which is the only cover
       for the gate enables' reset terms.
   * - R9
     - Software changes both scaling schedules in two writes, and a PPDU that starts between them uses a new
       inverse and an old forward schedule.
     - moderate
     - Shadow configuration with a commit bit, latched by each PPDU at round 1.
     - Testbench run config_change: each PPDU must match one whole configuration, with the commit swept
       across the start. Passes.
   * - R10
     - The plan counted 2,800 macro signal inputs for hold repair; the LEFs give 1,332.
     - note
     - Corrected in the plan.
     - Run records 4 and 5: 4,025 hold buffers after global route in run 5; in run 4, 61 of them end at macro
       inputs, after the macros were clocked about 45 ps ahead of their registers (290 before).
   * - R11
     - The last estimate word of a PPDU above the limit is accepted in ``clk`` cycle A, and LATENCY_OVER is
       set at the end of A+1. The interface manual did not say which ``clk`` cycle's value a read returns,
       so a STATUS read accepted at the edge that ends A+1 could be checked for 0 or for 1. A read and a
       write of one register "in the same cycle" named no edge either.
     - moderate
     - The interface manual (AXI4-Lite) gives one rule for every register, those of the ``clk`` domain
       included. A read returns the values held in the ``clk`` cycle that ends at the edge accepting its
       address, where ``s_axi_rvalid`` rises, so a read accepted at or before the edge at which a write's
       ``s_axi_bvalid`` rises returns the old value. The STATUS section applies it to LATENCY_OVER.
     - Patched testbench run backpressure: a STATUS read accepted at each edge around the comparison,
       and LAST_LATENCY read around its update; run registers: STATUS polled through a PPDU and a read
       and write of one register at one edge. Pass.
   * - R12
     - The response to a write of 1 to LATENCY_OVER comes near the comparison of a PPDU above the limit.
       The manual said that a clear acts in exactly one ``clk`` cycle but not in which, so whether the bit
       survives could not be predicted from the ports.
     - moderate
     - The interface manual (STATUS) places the clear in the ``clk`` cycle that begins at the edge at which
       the write's ``s_axi_bvalid`` rises, and a set in that cycle wins. Collisions and ordering gives the
       three outcomes for LATENCY_OVER, with the response at the end of cycle A+1, at the end of A+2 or
       later, and at the end of A or earlier (cycles as corrected in R15).
     - Patched testbench run backpressure: a write of 1 to LATENCY_OVER with ``s_axi_bvalid`` rising at
       each edge from before cycle A to after A+2; run registers: the clear and its byte strobes. Pass.
   * - R13
     - ``est_ready`` is held low for about 4.3 s, so a PPDU's latency is 2^32 + 5 cycles. The manual gave
       LAST_LATENCY no width and defined LATENCY_OVER by the latency, so a check expects the bit set at a
       limit of 15,000, while the block reads 5 and leaves it clear.
     - moderate
     - None in the design. LAST_LATENCY is a 32-bit count that wraps at 2^32, like PPDU_COUNT, and the
       comparison uses the wrapped value. The interface manual (Registers, STATUS) now says so and lists
       the missed case as a known limitation.
     - None: the wrap takes 4.3 s of simulated time. The nearest check, in patched testbench run
       backpressure, is a latency of 65,536 against a limit of 65,535.
   * - R14
     - ``aresetn`` is asserted a few ``aclk`` cycles before a PPDU's comparison. The manual said that the
       comparison uses 15,000 "if it falls after the reset reached the register", which names no edge
       behind the two-flop synchronizer, so the limit of a comparison near the reset was undefined.
     - moderate
     - The interface manual (Resets) states that the register file takes its reset values at the ``aclk``
       edge that ends the first cycle in which the port's handshake outputs are low, so LATENCY_LIMIT
       holds 15,000 from that edge, and that a comparison uses the value held in its own cycle.
     - Patched testbench run reset_axi: LATENCY_LIMIT returned to 15,000 by ``aresetn`` at each edge
       around a PPDU's comparison, with the limit in force checked by LATENCY_OVER. Passes.
   * - R15
     - The patched testbench, written from the documents, found every LATENCY_OVER timing one ``clk``
       cycle later in the patched RTL than in the interface manual. The manual had LAST_LATENCY take a
       PPDU's latency at the end of cycle A, in which the ``est_last`` word is accepted. Release 1.0 takes
       it at the end of A+1, from a registered handshake, and revision 1 compares in the cycle after that.
     - moderate
     - The documents were wrong about a register that release 1.0 already had, so they were corrected and
       the RTL was kept. The interface manual (STATUS, Collisions and ordering), the specification and the
       reference model now put the comparison in A+2, and every cycle of R11, R12 and R14 moves with it.
     - Patched testbench: every check of rows R11, R12 and R14, and the LATENCY_LIMIT writes around the
       last word in run backpressure, pass with the corrected cycles; with the manual's first cycles the
       runs backpressure and reset_axi failed.

Rows R11 to R14 come from the review of revision 1, made by a reviewer given only the requirements and
the changed documents. Each was answered in the documents alone. Row R15 comes from the first runs of
the patched testbench. The findings of R11 and R12 give the cycles as the manual stated them before
R15.

Second reading of the plan
--------------------------

Four more cases were found by reading the plan and the requirements, without running anything. Each
was then checked against the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 25 30

   * - id
     - failing case
     - outcome
     - fix
     - covered by
   * - S1
     - ``rst_n`` is pulsed after 1,000 tones of a four-symbol PPDU. The block drops the PPDU and its
       descriptor, but a tone source that goes on with tone 1,001 has the rest captured as the next PPDU,
       and every later PPDU is paired with the descriptor before its own. A reset between descriptor beats
       leaves a tail that is read as a header.
     - held for the plan; fixed in the interface manual
     - The interface manual (Resets) makes ``rst_n`` the reset of the tone source, the descriptor source
       and the detector as well: each abandons what it was sending, and traffic restarts with beat 0 of a
       new descriptor and the first tone of its PPDU.
     - Testbench run reset_core resets the core after three beats of the first descriptor, after 300
       tones of the first PPDU, during the read-out of PPDU 1 with the descriptor of PPDU 2 held (the run
       asserts that ``DESC_FULL`` is set before and clear after the reset), and during the rounds of
       PPDU 2; after each the sources start again with a new descriptor, and every later PPDU matches
       the model. Passes. A source that does not abandon its PPDU cannot be told apart by the block,
       so that case is a rule for the SoC and is not tested.
   * - S2
     - The SoC's clock divider delivers ``aclk`` 40 ps after ``clk``. A path from a ``clk`` status
       register to an ``aclk`` read register with 5 ps of hold slack then fails by about 27 ps in
       silicon, while the block signs off clean, and the SoC top cannot see the path in the Liberty view.
     - held for the plan; fixed
     - The specification (Clocks, resets and modes) and the interface manual (Integration) set a limit of
       20 ps of skew between the two clock ports, either way, for the SoC top to check. The constraints of
       both modes add it to the uncertainty of every path between the clocks: 50 ps for setup and 28 ps
       for hold.
     - The func and shift constraints, which the flow's repairs and sign-off read, from run 6 on. In run 7,
       timed by OpenRCX after the ECO with the 28 ps in, the worst hold between the clocks is +0.9 ps (SS)
       and +2.1 ps (FF), from ``clk`` status registers to the ``aclk`` read data register, and the worst
       setup +268.6 ps; the whole sign-off of run 7 times the same constraints.
   * - S3
     - PPDU A has four users and PPDU B two. Lanes 2 and 3 of the bank still hold A's estimates when B's
       rounds read it, so nonzero coefficients of absent users in B's descriptor would mix A's channels
       into B, and read-out would send A's values in the upper lanes.
     - held for the plan; already handled
     - Settled by the specification and the interface manual before this reading: coefficients of users
       at or above ``N_USERS`` are ignored, the cancellation sum runs over present users only, and lanes
       of absent users are sent as 0. The cancellation unit zeroes the estimates of absent users, and the
       read-out clears their lanes.
     - Testbench run back_to_back plays four users, then one, then two, with every coefficient of an
       absent user drawn at magnitude 1.5 rather than 0, and compares every word, absent lanes included,
       with the model. Passes.
   * - S4
     - Software sets the tap window to start 500 with 64 taps. Read as ending at tap 511, the window keeps
       12 taps and discards the main part of a channel that arrives slightly early.
     - held for the plan; already handled
     - Settled by the specification before this reading: the offset of tap n is (n - start) mod 512, so
       the window wraps past 511.
     - Model test ``test_window_taken_modulo_512`` (taps 505 and 10 kept by this window, tap 10 lost by
       one cut at 511) and testbench run window_wrap, which now has a third PPDU with four users, start
       500 and length 64, and channels that begin six taps before tap 0. Both pass.

Review of the spare-cell and revision-field plan
------------------------------------------------

Before the layout run of release 1.2 a reviewer given only the requirements, the specification and
the plan read the first draft of the section Spare cells and the revision field, and looked for
faults at limits, resets and ECO use. That draft placed groups on a 22 um grid with a 12 um grid over
the middle of the register file and the sequencer, with limits of 10 um and 17 um. The section was
rewritten before the layout run, and the rows below say how each finding was answered.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 25 30

   * - id
     - finding
     - outcome
     - fix
     - covered by
   * - P1
     - A group can stand several um off its grid point, while the grids left only 1.4 um and 1.5 um
       under the distance limits.
     - fixed in the plan
     - A group now stands within 3 um along one of the eight nearest rows, the placement stage prints
       the largest offset, and each limit is its cover radius plus 2 um.
     - The offset printed by the placement stage and ``make check-spares`` on the stitched and the
       final database (release 1.2's run record).
   * - P2
     - The channels between facing macros, about 8 um wide and 84 um tall, get no grid point unless a
       column happens to fall in them, so cells there are far from every group.
     - fixed in the plan
     - A third pass adds a point wherever a sample of the standard-cell area lies farther than 18.4 um
       from every point, which fills the channels and the strips along the macros.
     - ``make check-spares`` measures every 1 um sample of every row; ``make check-spares-fails``
       removes the most isolated group and must report the area limit.
   * - P3
     - The 10 um flop limit could not be met by a dense grid over the middle 60% of the units' flops,
       since flops outside that box relied on the base grid.
     - fixed in the plan
     - The first pass covers every flop of ``u_regs`` and ``u_sequencer`` within 11 um, and the limit
       is 13 um.
     - ``make check-spares`` names the farthest flop of each unit; ``make check-spares-fails`` removes
       the groups beside the register file and must report the flop limit.
   * - P4
     - The share was a by-product of the grid, with no group count and an unclear denominator.
     - fixed in the plan
     - The section gives the expected count and defines the denominator (every instance but macros,
       taps, fill and decap, spares included). Groups are 16 cells, one flop each, to stay below 2%.
     - ``make check-spares`` prints the count, the denominator and the share, and fails outside 1% to
       2%.
   * - P5
     - The standard-cell area and the sampling step of the area limit were not defined.
     - fixed in the plan
     - Defined as the rows outside the macros' halo and the keep-out, sampled every 1 um along every
       row.
     - As P2.
   * - P6
     - A ``spare_*`` exception in a later frozen check would let a fix move or resize a spare unseen,
       and the layers that count as base were not named.
     - fixed in the plan
     - A metal-only fix keeps ``base_layers`` (same cells in the same places, fill included) with no
       exception; ``spare_*`` is only for a check that keeps the netlist.
     - A later fix's own sign-off; not run for release 1.2, whose frozen check keeps ports, pins,
       pin order and outline.
   * - P7
     - Spare flops with a tied clock are unclocked endpoints, which timing checks could report.
     - held; checked before routing
     - None in the plan.
     - ``signoff run --early`` on release 1.2's stitched database, and the whole sign-off of release
       1.2 (run record).
   * - P8
     - Equivalence, LVS, the gate-level bench and the scan script must accept cells that the RTL lacks.
     - held; checked by the runs
     - The scan trace skips spare flops and fails if one is on a chain.
     - ``make check-scan-shift`` and its planted faults in CI, and the whole sign-off of release 1.2.
   * - P9
     - Freeing the spare flops for the tree builder contradicts "untouchable through the clock tree".
     - fixed in the plan
     - The section gives the reason (the builder stops at kept flops, ODB-0370) and keeps them again
       right after the builder call, before any repair.
     - ``make check-spares`` on the final database requires every spare kept, fixed and of its
       master.
   * - P10
     - The plan did not say which clock leaf and reset a used spare flop takes, and the added load moves
       that leaf's arrival.
     - fixed in the plan
     - A used flop joins a leaf of the register's own clock and gate and takes the unit's synchronized
       reset through ``and2``; the fix is timed at both corners.
     - A later fix; no dry-run ECO was made for release 1.2.
   * - P11
     - How a used spare flop joins a chain was not said.
     - fixed in the plan
     - It stays off the chains, or is threaded between two flops of its own clock, which needs no
       lockup latch, and the scan shift check runs on that chain.
     - A later fix; not run for release 1.2.
   * - P12
     - Abutted groups put many tied pins on one net, and routing access to their pins was not shown.
     - held; checked by the runs
     - None in the plan.
     - Detailed routing and the routing and DRC checks of release 1.2's sign-off.
   * - P13
     - The revision change procedure missed the RTL and model change, several loads of one bit, and
       that revision 2 changes two bits.
     - fixed in the plan
     - The section covers every pin that the bit's net reaches, names bits 4 and 5 for revision 2, and
       requires the same change to ``REVISION`` in the RTL, the model and the bench.
     - ``make check-spares`` checks one loaded cell per pair and the value read;
       ``make check-spares-fails`` unloads bit 2 and must report it.
   * - P14
     - A metal-only fix cannot add antenna diodes.
     - noted
     - None.
     - The antenna check of a later fix's sign-off.
   * - P15
     - CI stopped before the spares existed.
     - fixed
     - CI's flow runs through scan stitching, after the spares are placed, and runs
       ``make check-spares`` and ``make check-spares-fails``.
     - CI.
   * - P16
     - The grid follows the placer, so a rebuilt database must reproduce the spare places exactly.
     - noted
     - A fix starts from the released database, not from a rebuild. The flow repeats exactly at a
       fixed thread count.
     - The fresh-clone rebuild of release 1.2 (not yet run).
   * - P17
     - A fix the size of revision 1's (27 flops beside the register file) may not find enough spare
       flops within reach.
     - noted
     - None; the groups are one flop each.
     - ``make check-spares`` gives the distances; the count of groups within reach of the register
       file is not measured.
   * - P18
     - Integrators lacked the spare count and the facts that spare flops are unclocked and off the
       chains.
     - fixed
     - The interface manual's Integration section has a Release 1.2 part with these facts.
     - Document only.
