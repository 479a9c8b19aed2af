Runs
====

Every run that decided something, newest last. Timing is func mode at the slow corner (SS, 0.63 V,
100 C) with placement parasitics and ideal clocks, 5% OCV, 10% on the macros and 30 ps of setup
uncertainty. Area is the synthesized standard-cell area without macros. Overflow and DRC need a
global and a detailed route, which no run has reached yet.

=== =============================== ========= ======== ======== ========= ======== ======= ====== ============
run RTL and change                  stage     WNS (ps) TNS (ps) hold (ps) overflow DRC     cells  area (um2)
=== =============================== ========= ======== ======== ========= ======== ======= ====== ============
1   before 958dee8, width 12        placement -349     -63,534  +11.9     not run  not run 71,065 not recorded
2   958dee8, width 11, 235 x 147 um placement -28.4    -117.0   +11.7     not run  not run 62,679 7,660
3   dbe26b8, outline 245 x 153 um   placement +38.3    0        +17.4     not run  not run 62,679 7,660
=== =============================== ========= ======== ======== ========= ======== ======= ====== ============

Records
-------

- ``01_bring_up.rst``: the first full-size synthesis and placement, and the cancellation paths
  that failed by 349 ps.
- ``02_width_11.rst``: the choice of ``FFT_WIDTH`` from the cell counts at widths 11 to 14, and
  placed timing within 30 ps of the period.
- ``03_outline.rst``: the outline set from 53% utilization.
