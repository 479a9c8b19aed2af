Run 11: the gated clock trees at their cause
=============================================

Run 9's worst setup path ran from ``u_cancel.coefficient[49]`` to
``u_cancel.g_slot[1].real_sum_held[11]``, both behind the cancellation's clock gate, with a launch
clock 114 ps later than the capture clock. Its data path took 871 ps, so with the two registers
clocked together it would have kept about 76 ps. Run 11 reads the gated trees of run 9 and tries
the tree stage (``flow/scripts/cts.tcl``) on run 9's stitched database in seven variants.

The cause
---------

The cancellation's 600 registers lie over 186 x 65 um, and the tree builder gave its gate one
H-tree of three levels, whose lowest nets each drove 8 to 14 leaf buffers over up to 73 x 61 um::

  Generating H-Tree topology for net u_cancel.data_clk.
   Total number of sinks after clustering: 81.
   Sub-region size: 33.5496 X 23.4831
   Stop criterion found. Max number of sinks is 15.

  clknet_3_2_0_u_cancel.data_clk loads 14 span 72.7 x 61.3 um

The far leaf buffer of that net (``clkbuf_leaf_1``) arrived 105 ps after its driver, and the
registers behind the gate were clocked from 294 to 411 ps at SS against a register mean of 362 ps.
The sequencer's gate (420 registers over 81 x 73 um) spread from 287 to 393 ps in the same way. The
worst clock slew of sign-off (59.2 ps at TT, ``u_cancel.coefficient[70]``) and the worst port skew
(``u_sequencer.coefficients[44]``) both sat in these two trees.

Variants
--------

Each variant runs the tree stage of its own commit on run 9's ``4_1_scan_stitch.odb`` (the RTL
before the cancellation change). Spans are the registers' clock arrivals at SS with placement
parasitics, before repair. Setup is after the stage's repair and, where it ran, after global route
and its repair; the slew is the slowest register clock edge at TT on the tree stage's database.

========================= ======== ========== ========== ========== ========= ========= ========
variant                   mean     cancel     sequencer  FFT delay  setup     setup     clock
                          (ps)     (ps)       (ps)       (ps)       tree      global    slew TT
========================= ======== ========== ========== ========== ========= ========= ========
run 9's stage             377      303-402    302-371    335-384    +8.1      +11.8     62.7
gates copied, k-means     336      296-371    294-337    293-351    +3.7      not run   not read
copies by bisection, 128  320      290-365    299-339    290-319    +1.9      +14.4     not read
and gates balanced, sized 320      300-352    325-358    302-317    +0.4      +15.0     107.3
and leaf clusters 16/25   323      299-353    320-358    301-357    +12.2     not run   107.3
and leaf buffers moved    324      299-347    326-352    301-358    +12.2     not run   72.9
and dummy loads moved     323      300-346    326-343    301-356    +10.4     not run   30.9
========================= ======== ========== ========== ========== ========= ========= ========

From the fifth row on the tree stage repairs setup with a 10 ps margin and keeps that margin in its
hold repair; the rows above repaired to 0.

- Copies of a gate, one for each cluster of its registers, give each copy a small tree. With
  k-means the clusters came out uneven (309 of the cancellation's registers in one), and its tree
  again spread by 47 ps. Cuts across the longer side in proportion to the copies give equal
  clusters of at most 128 registers.
- The builder balanced the copies against each other only roughly. Each gate is now hung on the
  tree net that brings the mean of its registers nearest the mean of all registers, in two rounds.
- Sizing the clock drivers alone did not bound the slew. The slowest edge, 107 ps, was at a leaf
  net of 23 sequencer registers whose BUFx16f stood 35 um away at its H-tree point; smaller leaf
  clusters did not move it. Moving a leaf buffer beside its registers fixed that net, and the next
  one (73 ps at ``u_cancel.shifted_i[11]``) was held by the builder's dummy load (``clkload191``),
  which now moves with its buffer.

The copies keep their gate's inputs. ``signoff run --only equiv,structure`` on the copied database
of the fourth row passed (6 of 6 equivalence items, with scan_en and scan_mode at 0).

Routed, before the rest of the flow changed
-------------------------------------------

The fourth row went on through routing and the ECO of this commit's scripts (local routing, the
sign-off's extraction rules). Before the ECO (``6_1_eco_before``) OpenRCX gave +19.6 ps of setup;
after the whole ECO, +6.5 ps at ``est_ready`` to the gate of ``u_readout.g_skid[0]``, behind two
hold buffers at the port (43 ps) that the tree stage's hold repair had put in without a setup
margin. The same run showed shift-mode hold misses of up to 7.1 ps at port registers, which the
ECO's last stage now repairs in both modes (no hold below 5 ps afterwards in either mode at SS or FF,
each corner timed alone as sign-off does). The full set, as committed, is judged by the clean
rebuild of run 12.
