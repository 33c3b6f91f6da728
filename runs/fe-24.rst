.. ==========================================================================
.. fe-24.rst: partition of the frozen RTL to GDS, with its sign-off run
.. ==========================================================================

=====================================================================
Run fe-24: partition of the RTL frozen at 6d7fe2b, with sign-off run
=====================================================================

Run fe-24 took the partition of commit ``a9b2d6b`` (RTL of ``6d7fe2b``)
from synthesis to GDS and timing views with ``make gds`` at eight
threads, in an exported copy of the commit. The ECO script of commit
``a175900`` was already part of it. Its outline is the one derived again
from this RTL (core side 172.80 um, run fe-23). The full sign-off run
followed on commit ``41d0748`` and again, after the configuration
changes below, on the same databases.

1. Stages
=========

The following table follows the run through the stages. Placement
slack is taken with ideal clocks, the tree and global-routing figures
with placement or global-route parasitics, the repair round's and the
final figures with OpenRCX parasitics.

=========================== ========== ========== ========== ========== ==========
Item                        placed     tree       global     repair     final
=========================== ========== ========== ========== ========== ==========
Setup WNS at SS (ps)        -4.5       -23.2      -21.6      -20.4/0.0  0.0
Setup TNS at SS (ns)        -0.015     -0.103     -0.141     -0.034/0   0.0
Hold (ps)                   -14.5      -51.0      -18.1      -5.8       -17.1
Cells                       51,839     57,384     58,541     n/a        58,708
SLVT share (%)              0.1        0.4        0.7        n/a        0.7
Utilization (%)             55.3       57.2       57.5       n/a        57.6
=========================== ========== ========== ========== ========== ==========

The repair round's figures are before and after its repair, ahead of
its routing. Detailed routing took 28.5 minutes (peak 22.0 GB) and the
round's full reroute 28.7 minutes (23.2 GB), each ending with no
violation. The round put four buffers on the clock pins of the beat
queue's gates and changed 171 cells in all.

2. Sign-off
===========

The first full sign-off run ended ``SIGNOFF FAIL`` with 21 checks
passed. Its failures were of two kinds. Four open items of run fe-20
no longer fail (the rtl group's 63 registers and 16 SRAM inputs, the
clock slew at TT and the scan output buffers), so their rows were
removed. The structure check found the constant outputs changed by the
four-position record: ``rec_data[101:100]`` are now constant, since a
consensus record's first position is a multiple of four, and bits
107:93 are no longer. The allowed list now names exactly the twelve
constant bits. The run on the configuration of commit
``9cfa0df`` then ended ``SIGNOFF OPEN``, with 24 checks passed and slack
and clocks open. The remaining misses are real and stand in
``signoff/pending``::

    fail setup/func/SS: -0.012564 ns (at least 0), beat_valid to u_front.u_beat_queue.count[2]_reg/D; 5 of 16888 endpoints miss
    fail hold/func/FF: -0.002672 ns (at least 0), beat_data[36] to u_front.u_beat_queue.g_entry[3].value[36]_reg/D; 7 of 16888 endpoints miss
    fail port_skew/func/SS/clk: 0.070837 ns (at most 0.04545), u_front.u_beat_queue.write_ptr[1]_reg/CLK at 0.4111, mean 0.3403; 44 of 578 port registers over

All three come from the beat queue. Its clock gates take their enables
from ``beat_valid``, whose budget counts from the mean register
arrival, and the gates sit near the tree's root. The repair round delays
them so that the enables meet, which moves their registers, port
registers among them, up to 71 ps after the mean, past the port skew
limit of 5% of the period, and shortens the hold of the entry registers.
Without the delay the enables missed by up to 33 ps (run fe-23). In the
frozen RTL one of the two checks must fail. A registered gate enable in
the beat queue would settle both, at the cost of an RTL change after
the freeze, which was not made.

The following table gives the other figures of the run.

============================== ================== =====================
Item                           Figure             Limit
============================== ================== =====================
Setup at TT, FF (func)         +70.1, +107.2 ps   0 ps
Hold at SS, TT (func)          +15.5, +5.2 ps     0 ps
Static IR drop                 0.95% (6.7 mV)     1%
Power at TT, workload          63.3 mW            -
Clock skew, latency at SS      144.3 ps, 340.3 ps -
DRC, LVS, router               pass, pass, 0      clean
Workload on netlists           2,021 cycles/kbase 2,100 cycles/kbase
Lines, branches covered        99.8%, 99.7%       90%
Mutants caught                 29 of 30, 18 of 20 26 of 30, 14 of 20
============================== ================== =====================

The drop rests on supply points at the top's M9 straps over the
partition, read from the routed top of run top-24, and on the SRAM
power of the specification. SRAM timing rests on typical-only views,
so every slack that touches an SRAM is an estimate.

.. image:: fold_engine_fe-24.png
