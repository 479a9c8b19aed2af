Runs
====

Every run that decided something, newest last. Timing is func mode at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, 10% on the macros and 30 ps of setup uncertainty. Runs 1 to 3 stop at
placement and use placement parasitics with ideal clocks. Run 4 was extracted once by OpenRCX after
detailed routing. Run 5 was routed in detail, but its timing, marked (g), is still that of global
route. Runs 6 and later went to GDS and through the whole sign-off, whose own extraction gives their
figures (stage "sign-off"); from run 10 on, the flow extracts with sign-off's rules, and its own
figures equal sign-off's at SS and FF. Run 11 tried the tree stage alone on run 9's stitched
database (stage "tree", placement parasitics after the stage's repair). Hold is the worst of SS and FF where both ran. Area is the synthesized
standard-cell area without macros, or the placed one where marked (p).

=== =============================== ========= ======== ======== ========= ======== ======= ====== ============
run RTL and change                  stage     WNS (ps) TNS (ps) hold (ps) overflow DRC     cells  area (um2)
=== =============================== ========= ======== ======== ========= ======== ======= ====== ============
1   before 958dee8, width 12        placement -349     -63,534  +11.9     not run  not run 71,065 not recorded
2   958dee8, width 11, 235 x 147 um placement -28.4    -117.0   +11.7     not run  not run 62,679 7,660
3   dbe26b8, outline 245 x 153 um   placement +38.3    0        +17.4     not run  not run 62,679 7,660
4   back-end scripts, 244.9 x 153.1 routed    +11.6    0        -0.9 (FF) 0        0       67,438 not recorded
5   19d265b, outline 245.4 x 153.4  routed    +0.3 (g) 0        +2.1 (FF) 0        0       67,480 not recorded
6   d9f7255, port skew, M6 0.864 um sign-off  +8.5     0        +2.8 (FF) 0        M6, M7  67,682 8,739 (p)
7   a689fab, grid within width rule sign-off  +32.9    0        -4.4 (SS) 0        0       68,109 8,771 (p)
8   414e8c2, grid for 3% drop       sign-off  +1.4     0        -3.9 (FF) 0        0       69,202 8,850 (p)
9   3ff1afa, local macro-input ECO  sign-off  +1.4     0        +1.5 (SS) 0        0       69,228 8,852 (p)
10  run 9 extracted with kit rules  routed    +1.4     0        +1.5 (SS) 0        0       69,228 8,852 (p)
11  4e11256 tree stage on run 9     tree      +10.4    0        +3.8 (FF) not run  not run 65,724 not recorded
12b a08adb6, clean rebuild, pass b  sign-off  +15.1    0        +8.8 (FF) 0        0       66,893 8,653 (p)
12e b53d62d, clean rebuild, pass e  sign-off  +15.6    0        +7.3 (FF) 0        0       66,906 8,654 (p)
13  b052679, release 1.0            sign-off  +15.6    0        +7.3 (FF) 0        0       66,906 8,654 (p)
14c e08c149, release 1.1 ECO        sign-off  +14.8    0        +7.0 (FF) 0        0       67,208 8,688 (p)
16  release 1.2, spare cells       sign-off  +23.0    0        +0.4 (FF) 0        0       68,147 8,830 (p)
=== =============================== ========= ======== ======== ========= ======== ======= ====== ============

The commits that runs 10 to 12 name (4e11256, a08adb6, c0979d8, ac491b5, b53d62d and, for the
RTL, 055173b) were made in a session whose commits did not reach the main line. Their final content
is in commits 42b645a (limits), fd183a3 (RTL) and e7c651a (flow) of the main line; the versions in
between, which passes 12a to 12d used, are not kept. Commit e7c651a also replaces the retry of the
ECO's routing stage in the failed session by a new session (``route_attempts.sh``), which run 12
did not use.

Records
-------

- ``01_bring_up.rst``: the first full-size synthesis and placement, and the cancellation paths
  that failed by 349 ps.
- ``02_width_11.rst``: the choice of ``FFT_WIDTH`` from the cell counts at widths 11 to 14, and
  placed timing within 30 ps of the period.
- ``03_outline.rst``: the outline set from 53% utilization.
- ``04_back_end.rst``: clock trees, the macros' clock pins, global and detailed routing, and the
  outline height fitted to the M4 track grid.
- ``06_first_signoff.rst``: extraction, the first ECO and the first whole sign-off, which found the
  grid's straps wider than the kit allows.
- ``07_width_rule.rst``: the grid within the width rule, a static drop of 3.5%, and ``make
  signoff`` end to end.
- ``08_drop_within_limit.rst``: the drop at 2.3% with denser M6 and M7 straps, and the one hold
  miss that was left.
- ``09_local_repair.rst``: the last ECO stage, which repairs hold at the macros' inputs and routes
  only the changed nets, and the whole sign-off that passes.
- ``10_flow_against_signoff.rst``: why the flow's extraction read 12 ps more delay than sign-off's,
  and the flow reading the kit's rules whole.
- ``11_gated_trees.rst``: the gated clock trees at the cause of the setup margin, copies of the
  spread gates, their balance against the registers, and the clock slew.
- ``12_clean_rebuild.rst``: ``make signoff`` from an empty build folder, the passes that the ECO's
  routing and the port skew took, and the two clean builds that agreed through global route.
- ``13_one_pass_rebuild.rst``: ``make signoff`` from an empty build folder in one go, the ECO
  stages run twice from one routed database, and release 1.0.
- ``14_release_1_1.rst``: release 1.1 as an ECO on release 1.0's final database, its estimate, the
  three passes, the timing correction found by the patched testbench, and the ECO's sign-off.
- ``15_release_1_1_fresh_clone.rst``: ``make signoff`` on a fresh clone of the release 1.1 commit,
  release 1.0 and the ECO rebuilt byte-equal to run 14, both sign-offs with the release bars, and
  release 1.1.
- ``16_release_1_2.rst``: release 1.2 from its own RTL with spare cells and the revision field,
  the pins from the released die, the sign-off with the release bars, and the hold margin at FF
  that it misses.
