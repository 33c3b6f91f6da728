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

The first run, on commit ``f257f07``, failed the frozen check: its
exceptions still named the cells that the round removed from the
earlier partition (fe-31), and the round on fe-36 removes eleven gates
and a hold buffer of other names. Commit ``57cfb82`` names them, and
``signoff run signoff/fold_engine_eco.toml --record -j 6`` on it ended::

    FAIL  electrical   11 of 13 items passed, 410 s
            fail slew/func/SS: 34 pins over; worst _67048_/A 0.3576 ns (at most 0.32), place6651/A 0.3576 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 418 s
            fail setup/func/SS: -0.000129 ns (at least 0), u_front.u_control.next_start[4]_reg/QN to u_front.u_pass_buffer.u_row.request_reg/D; 1 of 17084 endpoints miss, by 0.000129 ns in all
    SIGNOFF FAIL fold_engine_eco (not signed off): 27 passed; failed: slack, electrical

Every other check passed, ``frozen``, DRC, LVS, equivalence, the bench,
coverage, mutants, the gate-level runs and the drop check among them.

4. Causes
=========

- Slew: the 34 pins are the loads of net ``_01730_``, driven by the
  frozen register ``u_front.u_control.tag_read_reg`` (SDFHx1, QN), to
  which the patch adds 16 new gates (``eco__67149_`` and on), 32 loads
  in all. repair_design would have buffered ahead of a frozen load
  (``_67045_/A``, dont_touch in the round), so the round held the whole
  net and left it unrepaired. The late change on the RTL before the
  mends (eco-4) passed the slew check; how its patch loaded this
  register was not compared.
- Setup: setup repair stopped on a global route that misses pins
  (RSZ-0074, net ``_11548_``) and went on without rebuffering; sizing
  alone left the path from ``next_start[4]_reg`` to ``request_reg`` at
  -0.1 ps on the flow's parasitics, and sign-off read -0.13 ps.

Neither is mended in this run. A repair that buffers the new loads of a
frozen driver apart from its frozen ones, or a stronger master for the
frozen register (the round's resize list), would address the first; the
second needs the global routes made again before the repair, as the
frozen flow's round does.

5. The top's late change, run eco-12
====================================

Run eco-12 took the late change into top-49's final database with
``make eco-late-ccs_top`` at eight threads (commit ``57cfb82``), on
eco-11's timing views. Its round gave, both corners loaded in one
session:

=================================== ======================
Figure                              eco-12
=================================== ======================
Cells added, removed                141, 64
Nets routed again                   190
Router markers                      0
Setup before, patched, after        +15.4, +13.0, +13.0 ps
Hold before, patched, after         +8.4, +8.4, +8.4 ps
Cells                               22,810
=================================== ======================

``signoff run signoff/ccs_top_eco.toml --record -j 6`` (commit
``57cfb82``) ended::

    OPEN  ir           0 of 2 items passed, 1095 s
            fail drop/VSS: 2.813 % (at most 2), 19.7 mV at u_eng0 (89.64, 302.913) [open: tool: ...]
    FAIL  levels       0 of 1 items passed, 0 s
            fail fold_engine: build/signoff/fold_engine_eco/report.json says FAIL
    SIGNOFF FAIL ccs_top_eco (not signed off): 28 passed; failed: levels; open: ir

Every other check passed: setup +13.0 ps, hold +8.4 ps, port register
skew 29.1 ps, clock slew 31.3 ps at TT, ``frozen`` (the exceptions name
the 64 tie cells of the partitions' ``cfg_spare`` pins, as before), DRC,
LVS, mutants and the gate-level runs. ``levels`` fails because eco-11
fails its own run; the drop check is open on its tool row.
