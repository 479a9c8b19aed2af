Runs
====

Every run that decided something, newest last. Timing is func mode at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, 10% on the macros and 30 ps of setup uncertainty. Runs 1 to 3 stop at
placement and use placement parasitics with ideal clocks. Run 4 was extracted once by OpenRCX after
detailed routing. Run 5 was routed in detail, but its timing, marked (g), is still that of global
route. Hold is the worst of SS and FF where both ran. Area is the synthesized standard-cell area
without macros.

=== =============================== ========= ======== ======== ========= ======== ======= ====== ============
run RTL and change                  stage     WNS (ps) TNS (ps) hold (ps) overflow DRC     cells  area (um2)
=== =============================== ========= ======== ======== ========= ======== ======= ====== ============
1   before 958dee8, width 12        placement -349     -63,534  +11.9     not run  not run 71,065 not recorded
2   958dee8, width 11, 235 x 147 um placement -28.4    -117.0   +11.7     not run  not run 62,679 7,660
3   dbe26b8, outline 245 x 153 um   placement +38.3    0        +17.4     not run  not run 62,679 7,660
4   back-end scripts, 244.9 x 153.1 routed    +11.6    0        -0.9 (FF) 0        0       67,438 not recorded
5   19d265b, outline 245.4 x 153.4  routed    +0.3 (g) 0        +2.1 (FF) 0        0       67,480 not recorded
=== =============================== ========= ======== ======== ========= ======== ======= ====== ============

Records
-------

- ``01_bring_up.rst``: the first full-size synthesis and placement, and the cancellation paths
  that failed by 349 ps.
- ``02_width_11.rst``: the choice of ``FFT_WIDTH`` from the cell counts at widths 11 to 14, and
  placed timing within 30 ps of the period.
- ``03_outline.rst``: the outline set from 53% utilization.
- ``04_back_end.rst``: clock trees, the macros' clock pins, global and detailed routing, and the
  outline height fitted to the M4 track grid.
