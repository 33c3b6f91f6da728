.. ==========================================================================
.. eco-6.rst: top's late change, new cells away from partition pins
.. ==========================================================================

==============================================================
Run eco-6: late change on the top of run top-37, full round
==============================================================

Run eco-6 ran ``make eco-late-ccs_top`` at eight threads from a clean ECO
folder on run top-37's final database and eco-4's partition views, with
the flow of record eco-5 and one change: the placement of new cells
leaves the hardened partitions' pins out of the neighbours' mean. The
round took 18 minutes. The
patch is eco-5's (16 registers, 56 copied gates, 16 ``AO21`` at the read
data registers, 64 tie cells removed).

1. Steps
========

=========== ======== ==========================================================
Step        Minutes  Result
=========== ======== ==========================================================
synthesis   1        patched RTL by the flow's own script
patch       2        88 cells added, 64 removed, legalized at most 5.2 um
                     from their target (32.5 um in eco-5), slew and load
                     repair on global routes
route       14       one session: 186 nets, 849, 34, 15, 1, 1, 0 markers
extract     1        setup +9.9 ps, hold +5.8 ps
repair      1        no setup endpoint, no hold buffer; router 0 markers
final, GDS  2        fill, netlist, DEF, SPEF, figures, stream
=========== ======== ==========================================================

2. Figures
==========

The following table gives ``build/ccs_top/eco/eco.figures``, from the
flow's own timing with both corners in one session.

=============================== =============== ==========================================
Figure                          Value           Note
=============================== =============== ==========================================
``cells_added``                 137             88 by the patch, the rest repair buffers
``cells_removed``               64              tie cells of the partitions' ``cfg_spare``
                                                pins
``cells_moved``                 0
``cells_resized``               0
``nets_rerouted``               186
Router markers                  0
Setup, hold before              +10.0 / +5.8 ps top-37's final database
Setup, hold after               +9.9 / +5.8 ps  whole top
Setup, hold of the change       +13.4 / +27.1 ps new registers and changed endpoints
=============================== =============== ==========================================

``ccs_top_eco-6.png`` shows the round's GDS (M1 to M7, drawn by
``scripts/layout_picture.py``).

Against eco-5 (-120.7 ps at the same read data registers), the 16
``AO21`` cells now stand beside their registers. The 16 new registers are
plain ``DFFHQNx1`` flops on no scan chain.

3. Sign-off
===========

``signoff run signoff/ccs_top_eco.toml --record -j 8`` in the run's
folder, with eco-5's partition sign-off report beside it. A first run
failed only on the two open rows of the top's change, which nothing
failed under any more (``equiv`` and ``frozen`` passed), and was stopped;
the rows were removed and the run was started again. It passed 28
checks and failed one::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 64 changes
    PASS  slack        36 of 36 items passed, 327 s
    PASS  gatesim, electrical, corners, lvs, macros, routing, levels
    FAIL  ir           0 of 2 items passed, 656 s
            fail drop/VSS: 2.8086 % (at most 2), 19.7 mV at u_eng0 (89.64, 302.913)
            fail drop/VDD: 2.8769 % (at most 2), 20.1 mV at u_eng0 (89.64, 303.297)
    PASS  drc          3 of 3 items passed, 1700 s
            note: the deck ran on 336 of the die's 1680 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1198 s
    SIGNOFF FAIL ccs_top_eco (not signed off): 28 passed; failed: ir; not applicable: lock, antenna, rebuilt, faults, record

Setup +9.5 ps and hold +5.5 ps by sign-off, 287.2 mW at TT. The drop is
the frozen top's (top-37: 2.81% and 2.88%, at the same place), so it is
open as a tool row (``ccs_top_eco:ir:drop/*``), for the cause given
under ``ccs_top:ir:drop/*``. That row was added while the run went on,
after the command had read the open rows, so its verdict is FAIL and not
OPEN. A third run (``signoff run signoff/ccs_top_eco.toml -j 8``, without
``--record``) with the row in place gave the same items and figures, and
``record`` compared them with the committed rows::

    SIGNOFF OPEN ccs_top_eco (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults

The ``[frozen]`` except list was written by
``scripts/frozen_except.py`` from the round's ``eco_removed.txt``, and
``record`` wrote the level's first rows to ``runs/signoff.csv``.

Three mutants drawn at this level survive, all in the partition's frozen
logic, and have no better test yet: ``fold_band.sv:915``
(``result_kind[0]`` inverted in ``result_kind == EVAL_END``),
``fold_adapter_matcher.sv:319`` (the matcher's reset stuck off) and
``fold_pass_buffer.sv:109`` (``read_user[0]`` stuck at 0). The bars
pass. The 29 set aside by rule change only a RAM's idle pins, unused
reads, the order of words or scan mode.

4. Flat timing
==============

``make flat-timing`` on eco-4's partition and eco-6's top (the
variables of ``make flat-timing-eco``, with the ECO databases taken as
made) at SS::

    Setup at ss (ps)                  top alone    partition         flat
    worst slack                            10.0          3.2         -1.0
    total negative slack                    0.0          0.0         -1.2
    worst into partitions                  61.0            -         -1.0
    Worst path: u_dispatcher.beat_data[59]_reg/QN -> u_eng1/u_front.u_beat_queue.stage_data[59]_reg/D
    FLAT TIMING FAIL: worst slack -1.0 ps at ss

It misses on the frozen design's own path (``flat_timing_ss``, -1.8 ps
on fe-31 and top-37), which the change does not touch, and stays open as
``flat_timing_eco_ss``. ``make flat-timing-ff`` with the same
variables passes::

    Hold at ff (ps)                   top alone    partition         flat
    worst slack                             5.8          4.9          4.9
    Partition hold budgets: 9 input groups measured, 0 earlier than the SDC's
    FLAT TIMING PASS at ff
