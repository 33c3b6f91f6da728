.. ==========================================================================
.. eco-11.rst: the late change on the partition of the mended RTL (fe-36)
.. ==========================================================================

=====================================================================
Run eco-11: the late change on the partition of the mended RTL (fe-36)
=====================================================================

Run eco-11 took the late change (specification section 8, the
edit-distance limit) into run fe-36's final database with
``make eco-late-fold_engine`` at eight threads, on the patched RTL whose
front control carries the three mends. The round is that of commit
``9f6c47f``; its steps are keyed by content, so each edit of
``flow/lib/eco_late.tcl`` below started it again at the patch step.

1. Attempts
===========

=========================== ====================================================
Round                       Outcome
=========================== ====================================================
commit ``5f7bcd9``          route step: attempts 1 and 2 each stopped on a pin
                            without access (DRT-1231 at
                            ``u_front.u_control.g_event[2].value[23]_reg/SE``,
                            then ``g_offset[0].value[4]_reg/D``); attempt 3 was
                            killed for memory beside the top's sign-off and the
                            flat check, and run again alone to a clean route;
                            the repair step then stopped on ODB-0373 (setup
                            repair rebuffering onto frozen net ``net6912``)
commit ``7100c95``          setup repair that stops on ODB-0373 goes on without
                            rebuffering; the repair step then stopped on
                            RSZ-0074 (a global route missing pins of net
                            ``_11548_``)
commit ``9f6c47f``          the same for RSZ-0074; the route step starts from the
                            two nets at fault so far
                            (``eco/fold_engine.route_faults``); attempt 1 stopped
                            on a third (``u_band.u_minimum.stage1_score[98]_reg/SE``,
                            net ``net7140``) and attempt 2 routed clean; the
                            repair's reroute was killed for memory once beside
                            the top's sign-off, a CI run and a picture, and the
                            step was run again alone
=========================== ====================================================

The third net is not added to ``eco/fold_engine.route_faults``, so that
the file holds what this run read.

2. Figures
==========

The following table gives the round's own figures (``eco.figures``,
``9_final.figures``), both corners loaded in one session.

=================================== ======================
Figure                              eco-11
=================================== ======================
Cells added, removed                314, 12
Nets routed again                   412
Router markers                      0
Setup before, patched, after        +5.0, -1.1, -0.1 ps
Hold before, patched, after         +7.5, -45.2, +7.5 ps
Hold buffers                        64
Cells                               63,348
SLVT share                          1.2%
=================================== ======================

The repair held net ``_01730_`` (repair_design would buffer ahead of a
frozen pin) and ran setup repair without rebuffering after RSZ-0074; it
left ``u_front.u_pass_buffer.u_row.request_reg/D`` at -0.1 ps on the
flow's parasitics.

3. Sign-off
===========

``signoff run signoff/fold_engine_eco.toml --record -j 6`` on commit
``f257f07``: ECO_SIGNOFF
