.. ==========================================================================
.. fe-36.rst: partition of the mended RTL with the port register branch mended
.. ==========================================================================

==================================================================
Run fe-36: partition with the port register branch mended
==================================================================

Run fe-36 took fe-34's routed database (``8_route``; RTL of commit
``d7485eb``, stages up to routing as fe-34 built them) through the change
round of commit ``404ca38`` and the final stage of commit ``24a79f1``, at
eight threads (``make gds``). It follows run fe-35 (record fe-35), whose
upsized root made the registers on the root's port clock buffers early.

1. Change round
===============

The round:

- removed the 16 port clock buffers that drive nothing, and kept the
  root's BUFx12;
- clocked 13 port registers later with one BUFx4 each, those more than
  15 ps ahead of the mean at SS (``u_front.u_matcher.out_hit_reg``,
  ``u_front.u_ingress.adapter[70]_reg``, ``u_front.u_matcher.best[5]_reg``,
  ``u_walker.end_bits[137]_reg`` and nine of ``u_emitter.rec_data``);
- put a buffer ahead of ``scan_in[1]`` and ``scan_in[2]``, which reached
  a scan input directly;
- made the global routes again, repaired slew and capacitance with a 10%
  margin (8 buffers in 7 nets), setup with a 20 ps margin without a stop
  (266 cells resized, 246 of them to a faster flavour, 19 pin swaps, 2
  clones) and hold (84 buffers);
- changed 376 cells and routed every net again in 50.5 minutes at eight
  threads, with no violation left (peak 25.0 GB).

The final stage's own timing, with both corners loaded, read -3.3 ps into
``u_accumulator.g_bank[3].u_sram.u_macro/wd_in[5]`` and +1.7 ps from
``rec_ready``; 63,046 cells, SLVT 1.2%.

2. Sign-off's timing groups
===========================

``signoff run signoff/fold_engine.toml --only slack,clocks,electrical``
(signoff 1.6d, three cores, its own output folder), with the budgets
derived on top-43 and eco-10, read:

================================ =========================================
Item                             fe-36 (fe-34)
================================ =========================================
Port register skew, SS           36.1 ps (41.1 ps), limit 45.45 ps
Port register skew, TT           28.0 ps (42.5 ps)
Port register skew, FF           31.7 ps (48.8 ps, miss)
Worst slew, SS                   279.3 ps at ``place6455/A`` (328.0 ps, miss)
Slew at the port clock buffers   260.1 ps at TT (314.2 ps)
Port buffers                     pass (fe-35: ``scan_in[1]`` bare)
Hold                             +8.3 ps (+8.2 ps)
Setup, SS                        -28.0 ps at ``beat_data[60]`` (-41.8 ps)
================================ =========================================

The setup miss is the budgets file's, as on fe-34. ``make port-room`` on
fe-36 against top-47's use then gave each pin's room, and
``scripts/derive_budgets.py`` derived the budgets again from top-47's use
and fe-36's room (commit ``24a79f1``); the late change's ``cfg_spare``
pins, which no frozen top uses, keep the budgets derived on top-43 and
eco-10 (``--keep``); that file set each raised budget at its room
rounded down. With it, ``--only slack`` read -3.3 ps into the
SRAM's write data, -0.1 ps at ``u_accumulator.ring_used[10]_reg`` from
``rec_ready`` (at the plan's 280 ps; the room table gives 279.9 ps) and
-0.0 ps at ``u_front.u_beat_queue.stage_data[24]_reg``: 3 of 17,026
endpoints.

3. Flavour swaps at the final stage
===================================

The final stage now swaps each cell on a path within 8 ps of setup to
the SLVT master of the same footprint, which changes no wire, and undoes
a swap that takes the worst hold slack below 5 ps; the swaps are decided
on the extracted parasitics and applied to the saved database by
``flow/lib/swap.tcl``. Its first version read the margin in seconds and
swapped only the 13 cells of the failing SRAM path, which left -0.1 ps
at ``ring_used[10]``; with the margin in ps it swapped 27 cells (18 hold
and repair buffers from RVT, seven gates and two registers from LVT,
``ring_used[10]_reg`` and ``open_half_reg`` among them), none undone,
with the worst hold at 7.5 ps in the stage's own timing. The stage then
read +5.0 ps from ``rec_ready`` and no setup miss.

4. Budgets 1 ps inside the room
===============================

The first full sign-off run on the swapped database passed every check
that had reported when it read -0.018 ps at
``u_front.u_beat_queue.stage_data[24]_reg`` from ``beat_data[24]``,
whose budget was its room rounded down: sign-off extracts the partition
itself and read that path 0.02 ps slower than ``make port-room`` did on
the flow's parasitics. That run was stopped. ``derive_budgets.py`` now
leaves 1 ps of the room (commit ``6db3455``). ``make port-room`` was run
again on the swapped database, with the budgets file that top-47's flat
run had read (it takes each pin's budget from the use table; run with
the file derived above, it gave wrong rooms), and the budgets were
derived again: ``rec_ready`` is raised to 282 ps (room 283.3 ps after
the swap of ``ring_used[10]_reg``), and ``beat_data[39]`` and
``rec_ready`` remain used by top-47 beyond fe-36's room (653.3 ps
against 644.2 ps, 345.4 ps against 283.3 ps).

5. Sign-off
===========

``signoff run signoff/fold_engine.toml --record`` (signoff 1.6d, six
cores, beside the top's layout run and a CI run), on commit ``6db3455``::

    SIGNOFF PASS fold_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

=================================== ============================================
Item                                fe-36
=================================== ============================================
Setup, worst corner                 +1.0 ps
Hold, worst corner                  +8.3 ps
Port register skew                  36.1 ps (SS), 28.0 ps (TT), 31.7 ps (FF)
Worst slew                          279.3 ps at SS (``place6455/A``)
Static drop                         0.71% (VDD), 0.60% (VSS), at the template store's SRAM
Power at TT                         64.3 mW on the workload
DRC                                 pass, 258 rules; GDS and database agree
LVS, equivalence                    pass
Gate-level runs                     24 of 24
Mutants                             30 of 30 (all), 18 of 20 (control)
Coverage                            99.85% lines, 99.69% branches
Cells                               63,046 (52,410 synthesized, sign-off's count)
=================================== ============================================

The run wrote its figures to ``runs/signoff.csv``.

The GDS was streamed again when a new checkout made ``flow/lib/stream.py``
newer by date (record top-48), and once more by commit ``04448b1``, which
writes it without time stamps. ``signoff run signoff/fold_engine.toml
--record -j 6`` on that GDS (commit ``04448b1``) gave ``SIGNOFF PASS
fold_engine`` with 28 passed and the figures above unchanged (setup
+0.98 ps, hold +8.28 ps, port register skew 36.1 ps, drop 0.71%).
