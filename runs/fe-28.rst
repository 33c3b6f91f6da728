.. ==========================================================================
.. fe-28.rst: partition with the mean arrival read on wires
.. ==========================================================================

==============================================================
Run fe-28: partition with the mean arrival read on its wires
==============================================================

Run fe-28 took the partition of commit ``e1435f0`` (RTL of ``acf3b01``)
from synthesis to GDS and timing views at eight threads, and had a full
sign-off run. Its routed database was then taken through the repair
round of commit ``bfc1e67`` (the flow of ``da4ceb6``), which adds three
steps for the misses that the first sign-off showed, and signed off
again. Both runs share synthesis, placement, tree and routing.

1. Changes
==========

- RTL (``acf3b01``): the adapter matcher's last match row is a constant
  instead of a register with a constant input, which synthesis removed
  and the rtl check then found two registers out of step with
  (``high_plus[23]``, ``high_minus[23]``). The band's upper shift copies
  take the lower half's decision at a seed, which the top's gate-level
  runs with random start values stopped on.
- Flow (``09807f2``, ``e1435f0``): every stage from the tree on reads the
  parasitics before the constraints, and the tree step finds the port
  registers through the timer, including the chains' end registers
  (floorplan section 7.5).

The first tree of this run timed every port register group on one level
of the tree at once, which left 81 of 389 port registers up to 170.8 ps
from the mean and setup at -67.4 ps after the tree, so the tree was built
again one group at a time before routing.

2. Flow
=======

The following table follows the run through the stages.

=========================== ========== ========== ========== ==========
Item                        placed     tree       global     final
=========================== ========== ========== ========== ==========
Setup WNS at SS (ps)        0.0        -0.5       -0.4       0.0
Hold (ps)                   -14.4      -55.6      -42.1      -20.4
Cells                       52,006     60,109     60,897     60,965
SLVT share (%)              0.1        0.4        0.7        0.7
Router violations                                            0
=========================== ========== ========== ========== ==========

Detailed routing took 37 minutes at eight threads (peak 22.1 GB). The
repair round changed 91 cells and routed every net again in 38 minutes
(peak 24.1 GB), with no violation.

3. Sign-off
===========

The first sign-off ended ``SIGNOFF FAIL`` with 24 checks passed::

    FAIL  slack        31 of 36 items passed
            fail hold/func/FF: -0.021086 ns (at least 0), beat_data[36] to
            u_front.u_beat_queue.stage_data[36]_reg/D; 6 of 17024 endpoints miss
            fail setup/func/SS: -0.001197 ns (at least 0), beat_valid to evt_calls[1]_reg/D;
            2 of 17024 endpoints miss
    OPEN  clocks       8 of 10 items passed
            fail port_skew/func/SS/clk: 0.060722 ns (at most 0.04545),
            u_front.u_writer.ahead[10]_reg/CLK at 0.276, mean 0.3367; 2 of 389 port registers over
    FAIL  rtl          7 of 8 items passed
            fail pending/registers: nothing fails under the pending row fold_engine:rtl:registers

The port stage's hold miss at FF comes from a register hung from the
tree's first level (``port_clock_buffer_1_13``, 53 ps after the mean at
FF), where the repair round stopped with RSZ-0064. ``ahead[10]_reg`` is a
scan chain's first register, clocked 60.7 ps ahead of the mean.

4. Second repair round
======================

The repair round of commit ``bfc1e67`` (names fixed in ``ea6d58e``) ran
again from the routed database. It clocked ``ahead[10]_reg`` and
``evt_well_reg`` through a buffer of their own, repaired setup with 5 ps
of margin and hold, and put 4 delay cells in front of port stage data
pins. It changed 118 cells and routed every net again with no violation.
Its first final stage stopped on a SPEF syntax error (STA-1670) at the
clock buffer's name, which carried the register name's escape
characters. The naming was fixed in ``ea6d58e``, the run's two names were
renamed on its database by a one-off script to the names that the fixed
round gives, and the final stage, GDS and views were run from it by
hand, so the routing of this round was not run again with the fixed
script. The flow then read -14.5 ps of setup and -5.3 ps of hold.

The second sign-off ended with::

    FAIL  slack        33 of 36 items passed
            fail hold/func/FF: -0.005395 ns (at least 0), beat_valid to evt_calls[0]_reg/D;
            3 of 17024 endpoints miss
            fail setup/func/SS: -0.013682 ns (at least 0), beat_data[34] to
            u_front.u_beat_queue.stage_data[34]_reg/D; 3 of 17024 endpoints miss
    FAIL  clocks       10 of 11 items passed
            fail pending/port_skew/func/*/clk: nothing fails under the pending row
    FAIL  rtl          7 of 8 items passed
            fail pending/registers: nothing fails under the pending row
    SIGNOFF FAIL fold_engine (not signed off): 24 passed; failed: rtl, slack, clocks, record

The port registers now all lie within the limit (44.7 ps at worst), the
rtl check passes, and DRC (no judged marker on 65 of 324 windows), LVS,
electrical, 24 gate-level items and the mutant run pass. The record
check failed only because ``runs/signoff.csv`` still held fe-26's setup
figure, which is now updated. The open items of port skew and the rtl
check are removed.
The delay cells took more setup from the port stage (``beat_data[34]`` to
``stage_data[34]_reg``, -13.7 ps) than the round's check of 40 ps of
setup slack allowed for, and three event counter registers
(``evt_calls``) keep -5.4 ps of hold at FF. The following table compares
the two sign-offs.

=========================== ============== ==============
Item                        before round   after round
=========================== ============== ==============
Setup at SS (ps)            -1.2 (2)       -13.7 (3)
Hold at FF (ps)             -21.1 (6)      -5.4 (3)
Port registers over limit   2 of 389       0 of 389
rtl check                   pass           pass
Drop (%)                    0.71           0.71
Power at TT (mW)            64.2           64.2
=========================== ============== ==============

5. Run fe-29
============

Run fe-29 took fe-28's placement through a tree whose port register
buffers stand beside the upper net's driver (commit ``c85878b``). It
ended the tree with -24.5 ps of setup and -26.0 ps of hold and 57,158
cells, and its global route with -30.4 ps at ``beat_data[34]`` to
``evt_calls[0]_reg``. It was stopped in detailed routing to free memory
for fe-28's repair round, and the flow was set back to fe-28's tree in
``da4ceb6``. The port register arrivals that an own probe read after each
tree did not match sign-off's (76 over for fe-28's tree, where sign-off
later found 2), so they decided nothing.

Not run on this partition: flat timing with the top, the scan shift
check and the targets script.
