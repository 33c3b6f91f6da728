.. ==========================================================================
.. eco-4.rst: late change on run fe-31's final partition, from the patch
.. ==========================================================================

================================================================
Run eco-4: late change on the partition of run fe-31, full round
================================================================

Run eco-4 ran ``make eco-late-fold_engine`` at eight threads from a clean
ECO folder on run fe-31's final database, with the flow of commit
``08573ae`` (nets matched on 16,384 patterns, buffers for the inputs that
the change reads, timing repaired on extracted parasitics only, the
clock tree's non-default rules taken off for the router). It mends the
three causes of eco-3's sign-off failure (record eco-3, section 4).

1. Steps
========

=========== ======== ==========================================================
Step        Minutes  Result
=========== ======== ==========================================================
synthesis   1        patched RTL by the flow's own script
patch       3        58 registers and 170 copied gates, 11 gates of the old
                     logic removed, 16 ``cfg_spare`` inputs through new port
                     buffers, 228 cells added, slew and load repair on global
                     routes
route       16       335 touched nets; 843, 180, 170, 12, 0 markers (peak
                     21.7 GB)
extract     1        setup +5.1 ps, hold -37.2 ps
repair      17       46 hold buffers, no setup endpoint; 76 touched nets
                     routed with 77, 9, 9, 0 markers
final       2        fill, netlist, DEF, SPEF, figures
views, GDS  3        one corner a session; the LEF equals the frozen one
=========== ======== ==========================================================

2. Figures
==========

The following table gives ``build/fold_engine/eco/eco.figures``, from the
flow's own timing with both corners in one session.

=============================== =============== ==========================================
Figure                          Value           Note
=============================== =============== ==========================================
``cells_added``                 290             228 by the patch, 46 hold buffers, the
                                                rest slew and load repair
``cells_removed``               11              ``_76975_`` to ``_76978_``,
                                                ``_89349_`` to ``_89354_``, ``_89471_``
``cells_moved``                 0
``cells_resized``               0
``nets_rerouted``               381
Router markers                  0
Setup, hold before              +6.4 / +7.1 ps  fe-31's final database
Setup, hold after patch routing +5.1 / -37.2 ps extracted
Setup, hold after               +5.1 / +4.9 ps  whole partition
Setup, hold of the change       +10.6 / +7.1 ps new registers and changed endpoints
=============================== =============== ==========================================

Routing took 16 minutes against eco-2's 52 for a like patch, with the
non-default rules off. The 58 new registers are plain ``DFFHQNx1`` flops,
on no scan chain.

3. Sign-off of the partition
============================

``signoff run signoff/fold_engine_eco.toml --record -j 8`` in the run's
folder, with the locked limits and the frozen sign-off files of this
commit (the folder lies outside the repository's place beside the lock,
so ``lock`` compared nothing there; ``record`` wrote the level's first row
to ``runs/signoff.csv``, which is committed)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
            note: placement: frozen.except allows 11 changes
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS fold_engine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +4.0 ps, hold +4.9 ps, drop 0.71% on VDD and 0.60% on VSS, power
64.1 mW at TT, 24 gate-level runs, mutants 29 of 30 and 18 of 20 in
control logic. Three mutants survive, all in frozen logic that the change
feeds; each needs a better test, which has not been written:

- survivor 8: ``fold_accumulator.sv:302``, ``!buffer_write`` inverted in
  ``buffer_valid & !buffer_write`` (``u_accumulator.next_buffer_valid``)
- survivor 99: ``fold_accumulator.sv:274``, ``!merge`` stuck at 1
  (``u_accumulator.needs_read``)
- survivor 106: ``fold_band.sv:825``, ``u_band.u_minimum.rst_n`` stuck at
  1 (``u_band.end_strand``)

The [frozen] table keeps pins, pin order, outline and placement with the
11 removed gates under ``except``; ``scripts/frozen_except.py`` wrote the
same list from the round's ``eco_removed.txt``.

4. The top's change, first attempt
==================================

The top's round (``make eco-late-ccs_top``, six threads) ran in run
top-37's folder on the views of run eco-3's partition, whose LEF equals
eco-4's, so its patch and routing stand for eco-4's too; its timing does
not.

- Patch step: 514 cells added and 471 of the register file's read path
  removed (the read data of ``ENGINE_CFG[31:16]`` rebuilt with the stored
  field), the new loads of ``s_axil_araddr[2:5,8]`` and ``s_axil_aresetn``
  moved behind the ports' buffers. Before: setup +10.0 ps, hold +5.8 ps.
  Its first attempt had stopped on RSZ-3006 (a buffer ahead of frozen
  ``_16113_/A1``) and, with the timing repair still in the patch step, on
  1,125 hold endpoints of the estimated frozen clock tree (-83.6 ps) and
  RSZ-3009 at ``s_axil_aresetn``; both are mended in ``08573ae``.
- Route step: the 1,051 touched nets went 6,282 and 1,529 markers, and the
  router then stopped on a pin without access::

      [ERROR DRT-1231] Pin u_regfile.cfg_adapter_len\[1\]_reg/SE does not have access point

  The full reroute of 22,671 nets went 8,411, 2,791, 2,548, 1,686 and
  then fell slowly to 1,227 by its 15th pass, where it stood, and ended
  with 1,226 (``FLW-0305``). The frozen top's own full reroute (top-37)
  ended clean.

The marker report (``1_patch.drc``) holds 501 end-of-line keep-out, 457
shorts, 110 metal spacing, 103 end-of-line spacing, 47 cut spacing and 8
cut shorts, 766 of them on M2 and 277 on M3. 1,190 of the 1,226 lie in
one 40 x 40 um square of the spine (x 160 to 200 um, y 180 to 220 um),
934 of them in its 20 um square at x 180 to 200, y 200 to 220, on nets of
the new logic (``eco__07195_``, ``eco__07198_``) and of the frozen read
path (``_07019_``, 50 markers). The router cannot fit the register
file's rebuilt read path into that part of the spine: the 514 new cells
were placed at their neighbours' mean and legalized up to 23.8 um away
into the spine's rows there; the local utilization was not read.

The top's change therefore has no final database, views or sign-off, and
neither has the release. The next attempt has to spread the new cells or
shrink the patch (the read path of bits 31:16 alone, not the whole read
multiplexer), judged at global route from the congestion map of that
square before detailed routing.
