Run 10: the flow's extraction against sign-off's
================================================

On run 9's final database the flow's own timing (OpenRCX, ``flow/scripts/final.tcl``) gave -10.6 ps
of setup at SS, and sign-off +1.4 ps, on the same path from ``u_cancel.coefficient[49]`` to
``u_cancel.g_slot[1].real_sum_held[11]``. Run 10 reads run 9's database again and finds the cause.

Path by path
------------

The two reports agree on the cells. The clock arrives 6.8 ps later at launch in the flow (418.5 ps
against 411.7 ps) and 4.3 ps later at capture, and the data path is 9.8 ps longer (880.7 ps against
870.9 ps). The extra delay sits in the wires: the flow's SPEF gives the first net of the file
0.816 fF, sign-off's 0.701 fF, and its coupling capacitances differ in the same direction.

Both extract with OpenRCX from the same database with ``define_process_corner -ext_model_index 0``.
Two settings differ:

================================== ====================================== ==========================
setting                            flow of run 9                          sign-off
================================== ====================================== ==========================
extraction rules                   the kit's rules with every pattern     the kit's rules as
                                   above M7 removed, ``LayerCount 7``     shipped
via resistance                     none (the technology LEF has none)     V1 to V3 17.2 ohm, V4 and
                                                                          V5 11.8 ohm, V6 8.2 ohm
================================== ====================================== ==========================

Extracting run 9's database both ways on this machine settled it. With the kit's rules as shipped
and the via resistances set, the SPEF equals sign-off's apart from the date line. With the cut
rules and the same via resistances it equals the flow's, so the via resistances change nothing and
the rules make the whole difference. Which of the removed patterns OpenRCX missed for the layers
below M7 was not traced.

Timing run 9's database in the flow's own setting (both corners in one session, the func SDC) on
the SPEF from the kit's rules gives sign-off's figures::

  slow max   +1.44 ps   (sign-off SS setup +1.4 ps)
  slow min   +1.48 ps   (sign-off SS hold  +1.5 ps)
  fast min   +2.05 ps   (sign-off FF hold  +2.0 ps)

Fix
---

``flow/scripts/extract.tcl`` now reads the kit's rules as shipped, as sign-off does, and the
platform derivation no longer cuts them. The flow's extracted timing is then sign-off's at SS and
FF, and the closure stages keep margins on top of it: setup 15 ps and hold 10 ps in the ECO, and
7 ps of hold in its last local repair. Sign-off's TT corner is not timed by the flow; in run 9, TT
setup was far ahead of SS, and TT hold lay between SS and FF.

Not checked: the cut rules were never compared with a field solver, so which set is the more
accurate for a stack that ends at M7 is not known here. Sign-off's rules are the ones that count.
