.. ==========================================================================
.. fe-34.rst: partition of the mended RTL
.. ==========================================================================

==========================================
Run fe-34: partition of the mended RTL
==========================================

Run fe-34 took the partition from synthesis to GDS and timing views at
eight threads (``make gds``), on the RTL with the three mends of the
front control, the writer and the emitter (commits ``34ac774``,
``2db2b7d``, ``ee199c8`` and the queue's assertions in ``d7485eb``). The
flow is fe-31's up to the change round on the routed database, which
was started three times.

1. First start: the repair stopped on a global route
=====================================================

The routed database read -62.3 ps of setup at SS (TNS -720 ps, 70
endpoints), against -2.5 ps at global routing. The worst paths run from
the accumulator's bank selects into the SRAMs' write data and address
pins, through hold buffers that the tree step's repair put in for the
SRAM pins' 50 ps hold and that now drive long wires (``hold10172``,
``BUFx2`` at 24.5 fF and 204 ps of slew, and ``hold10552``, 190 ps of
delay, on the way to ``u_accumulator.g_bank[3].u_sram.u_macro/wd_in[6]``).
The round's setup repair stopped::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _49927_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_front.u_writer.closed_length\[10\]_reg/QN' and net '_01538_' at
      grid (103455, 15105): found route to 1 pins, expected 2

The round now keeps the moves made before such a stop and repairs again
without rebuffering (commit ``45f4aaa``; the top's round got the same
guard).

2. Second start: -8.2 ps after the reroute
==========================================

The first repair took the worst slack from -62.3 ps to -13.8 ps before it
stopped on the same net, and the second reached +5.7 ps at its 5 ps
margin (35 cells resized, 4 pin swaps). Hold repair put in 41 buffers
(+10.0 ps), no port register was clocked later, and the round changed
127 cells and routed every net again. The final stage then read -8.2 ps
(TNS -20.6 ps, 11 endpoints), all at the beat queue's port registers:

    u_front.u_beat_queue.eor_last_reg/D       -8.20
    u_front.u_beat_queue.beat_ready_reg/D     -7.90
    u_front.u_beat_queue.stage_data[57]_reg/D -1.01
    evt_calls[0]_reg/D                        -0.94

The reroute of every net, clock nets among them, had cost up to 14 ps,
and left ``eor_last_reg`` 51.5 ps ahead of the mean clock arrival at SS
(its input path from ``beat_data[36]`` carries four hold buffers for the
input's hold budget at FF). The round's setup margin went from 5 ps to
15 ps, and its bound for clocking an early port register later from
40 ps to 30 ps (commit ``3652987``). This database was not kept.

3. Third start
==============

The third start clocked four port registers later (from 30 ps ahead of
the mean, for example ``u_front.u_matcher.out_hit_reg``), repaired 119
setup endpoints to +15.1 ps (124 cells resized, 8 pin swaps) without
stopping, and 82 hold endpoints to +10.0 ps with 82 buffers; no delay
cell was needed. It changed 207 cells, routed every net again in about
45 minutes with no violation, and the final stage met setup and hold in
the flow's own timing.

The following table follows the run through the stages, from the flow's
own timing, beside fe-31's final figures.

=========================== ========== ========== ========== ========== ==========
Item                        placed     tree       global     final      fe-31
=========================== ========== ========== ========== ========== ==========
Setup WNS at SS (ps)        -3.8       -0.4       -2.5       0.0        0.0
Hold (ps)                   -14.8      -92.1      -8.6       0.0        0.0
Cells                       51,329     61,820     62,953     63,039     60,626
SLVT share (%)              0.1        0.5        0.8        1.0        0.7
Router violations                                            0          0
=========================== ========== ========== ========== ========== ==========

Synthesis gave 52,418 cells (fe-31: 53,056). Detailed routing took
55 minutes at eight threads beside a CI run of six jobs (fe-31: 32
minutes), with no violation left. The tree step found -92.1 ps of hold
against fe-31's -55.6 ps. The final stage has 2,413 cells more than
fe-31's; they were not sorted by kind.

4. Sign-off
===========

``signoff run signoff/fold_engine.toml --record`` (signoff 1.6d, two
cores, beside the top's run) read the final database with the budgets of
single pins that ``scripts/derive_budgets.py`` had derived on fe-31 and
top-43, and failed on three checks. Of the others, lock, size,
structure, placement, design, equivalence, LVS, crossings, grid,
parasitics, corners, power, routing, macros, exceptions, constraints,
SDC, bench, drop (``ir``), RTL, coverage, the gate-level runs, DRC,
mutants and goals passed (``SIGNOFF FAIL fold_engine: 25 passed; failed:
slack, clocks, electrical``), with hold at +8.2 ps. The run wrote its
figures to ``runs/signoff.csv``::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst port_clock_buffer_1_32/A
            0.328 ns (at most 0.32), port_clock_buffer_2_1/A 0.3277 ns
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.041777 ns (at least 0), beat_data[60] to
            u_front.u_beat_queue.stage_data[60]_reg/D; 7 of 17026 endpoints miss
    FAIL  clocks       9 of 10 items passed
            fail port_skew/func/FF/clk: 0.048773 ns (at most 0.04545),
            evt_busy_reg/CLK at 0.2613, mean 0.2125; 4 of 388 port registers over

The slew and skew misses are on the port register branch of the tree,
whose long wires reach the inputs of its clock buffers at 328 ps at SS
and whose registers stand up to 48.8 ps after the mean at FF (fe-31's
branch passed both, the skew by 0.65 ps). The setup miss comes from the budgets file: it gives
``beat_data[60]`` 675 ps (top-43's use of 663.1 ps against fe-31's room
of 687.1 ps), more than fe-34 has room for, since the pin's path carries
six hold buffers for the inputs' 20 ps hold budget at FF (about 150 ps at
SS). The budgets were not derived again on fe-34 and its top, because
the late change's levels, whose use tables the derivation also reads,
were not built: the partition's late change was ended by the kernel for
memory in its routing step (21.7 GB, beside the top's run and this
sign-off run) and was not started again.

fe-34 is therefore not signed off. Its next steps are the port register
branch's slew (the branch built from buffers that follow the tree, the
item already open for the flat timing) and the budgets derived again on
this partition and its top.
