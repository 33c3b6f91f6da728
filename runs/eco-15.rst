.. ==========================================================================
.. eco-15.rst: the late change on fe-36 and top-50
.. ==========================================================================

==========================================================
Runs eco-13 to eco-16: the late change on fe-36 and top-50
==========================================================

Runs eco-13 to eco-15 took the late change (specification section 8, the
edit-distance limit) into run fe-36's final database with
``make eco-late-fold_engine`` at six threads, each on a new round of
``flow/lib/eco_late.tcl``; its steps are keyed by content, so each edit
started the round again at the patch step. Run eco-16 took it into
top-50's final database on eco-15's views.

1. The partition's rounds
=========================

- eco-13 (commit ``5c1f50b``): the new loads of a held net go behind a
  buffer of their own at their centre (``split_held_nets``), the global
  routes are made again before the repair, and the route step starts
  from three nets at fault (``net7140`` added). The route step's
  attempt 1 routed clean. The repair moved the 16 new loads of net
  ``_01730_`` (``u_front.u_control.tag_read_reg``) behind
  ``eco_split_0``, its 17 frozen loads stayed, and setup repair ran
  without a stop. The round's final setup was -0.5 ps; OpenSTA at SS
  with the budgets read -0.46 ps at
  ``u_front.u_pass_buffer.u_row.request_reg`` and no pin over its slew
  or capacitance limit. Sign-off was started and stopped, since that
  setup miss would fail it.
- eco-14 (commit ``6794b94``): setup repaired to a margin of 10 ps, with
  the same figures. Setup repair found the miss on a path of frozen
  cells only, from ``u_front.u_control.next_start[4]_reg``, and made no
  move (-1.145 ps at its start and at its end), since those cells are
  held. The patch gives that register and the inverter after it
  (``_48520_``) two new loads each (5 and 4 loads on fe-36, 7 and 6 on
  eco-14). The repair step's first session was killed for memory beside
  the top's sign-off and the flat check, and its second ran beside the
  top's sign-off.
- eco-15 (commit ``b58c95b``): ``eco/fold_engine.resize`` gives
  ``_48520_`` (INVx1) and ``_48521_`` (NAND2x1) on that path the SLVT
  flavour of their own footprint in the patch step.

eco-15 is the late change's partition of record. Its round's figures
(``eco.figures``, ``9_final.figures``; the round loads both corners in
one session):

=================================== ======================
Figure                              eco-15
=================================== ======================
Cells added, removed, resized       315, 12, 2
Nets routed again                   414
Router markers                      0
Setup before, patched, after        +5.0, +1.6, +1.5 ps
Hold before, patched, after         +7.5, -45.1, +7.5 ps
Hold buffers                        64
Cells                               63,349
SLVT share                          1.2%
=================================== ======================

The route step's attempt 1 routed clean in each of the three runs. Its
views read::

    [INFO FLW-0103] build/fold_engine/eco/fold_engine_ss.lib: setup and hold of 193 inputs timed again with the derates, changed by up to 41.1 ps.
    [INFO FLW-0103] build/fold_engine/eco/fold_engine_tt.lib: setup and hold of 193 inputs timed again with the derates, changed by up to 31.2 ps.
    [INFO FLW-0103] build/fold_engine/eco/fold_engine_ff.lib: setup and hold of 193 inputs timed again with the derates, changed by up to 25.9 ps.

The two causes given for eco-11 in its record were half right: the slew
miss was the held net, which the buffer of eco-13 mends; the setup miss
of eco-11 (-0.13 ps on the same path) was not the global route that
setup repair stopped on, but the two loads that the patch adds to a
frozen path, which no repair of new cells reaches.

2. The partition's sign-off
===========================

``signoff run signoff/fold_engine_eco.toml --record -j 4`` on eco-15
(signoff 1.6d, commit ``5d3a47d``, the budgets derived on top-50) ended::

    SIGNOFF PASS fold_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================== ============================================
Item                                eco-15
=================================== ============================================
Setup, worst corner                 +1.7 ps at SS (``rec_ready`` to ``u_accumulator.ring_used[10]_reg/D``)
Hold, worst corner                  +7.5 ps at FF
Port register skew at SS            36.2 ps
Slew at SS, clock slew at TT        279.3 ps; 41.0 ps
Drop                                0.71% (VDD), 0.60% (VSS)
Power at TT                         64.1 mW
``frozen``                          pins, pin order, outline and placement: 0
                                    changes against fe-36, with the twelve
                                    removed cells under ``except`` and the two
                                    resized gates in their places
DRC, LVS, equivalence, bench,       pass
coverage, mutants, gate-level runs
=================================== ============================================

The run wrote its figures to ``runs/signoff.csv``.

3. The top's late change, run eco-16
====================================

Run eco-16 took the late change into top-50's final database with
``make eco-late-ccs_top`` at eight threads (commit ``5d3a47d``), on
eco-15's timing views. Its round gave (``eco.figures``):

=================================== ======================
Figure                              eco-16
=================================== ======================
Cells added, removed                148, 64
Nets routed again                   197
Router markers                      0
Setup before, patched, after        +14.0, +13.7, +13.7 ps
Hold before, patched, after         +8.6, +8.6, +8.6 ps
Hold buffers                        1
Cells                               22,740
=================================== ======================

4. Checks of the late change
============================

``make -k scan-shift flat-timing`` and ``make port-room`` with the late
change's files (the variables of ``make checks-eco``), with the budgets
of commit ``5d3a47d``:

=============================== =================================================
Check                           eco-15 and eco-16
=============================== =================================================
Scan shift                      pass, 4 chains and 19 chains
Flat timing at SS               slack +3.6 ps (top alone +13.0 ps, partition
                                +1.7 ps), inside ``u_eng0`` from
                                ``u_front.u_control.released[4]_reg`` to
                                ``u_front.u_pass_buffer.u_row.request_reg``; into
                                the partitions +42.4 ps flat and +27.1 ps on the
                                views; no pin over its slew limit; fail on four
                                pins used beyond their budgets: ``rec_ready``
                                290.1 ps of 281 ps, ``beat_data[41]`` 642.9 ps of
                                641 ps, and two ``cfg_adapter`` bits (worst
                                ``u_eng2/cfg_adapter[18]``, 373.4 ps of the plan's
                                370 ps)
Flat timing at FF               pass, +5.5 ps (top alone +8.6 ps), every hold
                                budget held
Room (``make port-room``)       2 of 321 ports with more use than room in eco-15:
                                ``rec_ready`` 290.1 ps of 282.7 ps and
                                ``beat_data[41]`` 642.9 ps of 642.8 ps;
                                ``cfg_adapter[18]`` has 739.4 ps of room
=============================== =================================================

The budgets were derived on top-50's use alone, where those two
``cfg_adapter`` bits stayed within the plan's budget. Derived on the use of
both tops, they would be raised within their room, and the late change's
``cfg_spare`` pins, which only eco-16 uses, would get budgets of their own
in place of those kept from top-43 and eco-10 (``make port-room`` and
``scripts/derive_budgets.py`` were run so, into a file that was not
committed); both partitions would then need their sign-off again, which
was not run.

5. The top's sign-off
=====================

``signoff run signoff/ccs_top_eco.toml --record -j 6`` on eco-16
(signoff 1.6d, commit ``44d34c9``) ended::

    OPEN  ir           0 of 2 items passed, 666 s
            fail drop/VSS: 2.8126 % (at most 2), 19.7 mV at u_eng0 (89.64, 302.913) [open: tool: ...]
            fail drop/VDD: 2.8807 % (at most 2), 20.2 mV at u_eng0 (89.64, 303.297) [open: tool: ...]
    SIGNOFF OPEN ccs_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

=================================== ============================================
Item                                eco-16
=================================== ============================================
Setup, worst corner                 +12.7 ps
Hold, worst corner                  +8.6 ps
Port register skew at SS            26.6 ps (clk), 41.2 ps (aclk, limit 90.9 ps)
Clock slew at TT                    46.1 ps (``u_regfile.cfg_distance_limit[3]_reg``)
Power at TT                         287.9 mW, the block
``levels``                          pass: eco-15's run says PASS
``frozen``                          pins, pin order, outline and placement:
                                    0 changes against top-50
DRC, LVS, equivalence, bench,       pass
mutants, gate-level runs
=================================== ============================================

The drop check reads what the frozen top reads (2.81% and 2.88% at
``u_eng0``), and its row stays a tool row. The top's own drop check
(``make ir-top`` with the late change's files) passes with 1.50% (VSS)
and 1.14% (VDD) at the top's cells and 1.38% and 1.02% at the
partitions' joins. The run wrote its figures to ``runs/signoff.csv``.

The hand-off views of eco-15 and eco-16 were written with
``make views VIEWS_FROM=eco`` (the setup and hold values changed by up to
41.1 ps at SS in the partition's view and 70.9 ps in the top's).
