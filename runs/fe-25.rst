.. ==========================================================================
.. fe-25.rst: partition with registered gate enables, stopped
.. ==========================================================================

===================================================================
Run fe-25: partition with registered clock gate enables, not finished
===================================================================

Run fe-25 took the partition of commit ``f53ed10`` at eight threads from
synthesis into detailed routing. Its RTL loads the beat queue's port
stage on the ungated clock and enables the entry and configuration gates
from registers (commit ``4e10b62``), and its repair round no longer
delays those gates. It was stopped in detailed routing, because the port
registers at the beat queue were still clocked far after the mean, and
run fe-26 followed with a change of the clock tree.

1. Scan chains
==============

The port stage added 68 flops, and the first global placement stopped::

    [INFO FLW-0011] Clock clk chains (name length): 0 2005 1 2005 2 2005 3 2006
    [ERROR FLW-0040] Scan chain 0 holds 2005 registers.

The plan allows chains of about 2,000 registers, so the flow's bound
became 2,050 (commit ``f53ed10``).

2. Port registers
=================

The following table follows the run through the stages. Placement slack
is taken with ideal clocks, the later figures with the built tree.

=========================== ========== ========== ==========
Item                        placed     tree       global
=========================== ========== ========== ==========
Setup WNS at SS (ps)        0.0        -0.9       -12.8
Setup TNS at SS (ns)        0.000      -0.001     -0.118
Hold (ps)                   -13.8      -62.6      -27.0
Cells                       51,771     57,393     58,323
SLVT share (%)              0.1        0.2        0.3
=========================== ========== ========== ==========

At global routing the two worst paths ran from and to the beat ports::

    from_input      -12.8  beat_data[34] -> evt_calls[0]_reg/D
    to_output       -11.1  u_front.u_beat_queue.beat_ready_reg/QN -> beat_ready

``evt_calls[0]_reg`` was clocked at 450.1 ps and ``beat_ready_reg`` at
515.6 ps, against a mean register arrival of 405.4 ps, from which the
port budgets count. Hold repair then put eight buffers (240 ps) on
``beat_data[34]``. A count of the registers behind every port, through
combinational cells, found 146 of 383 outside the specification's port
skew of 45.45 ps, all at the beat queue and up to 81 ps late
(``stage_data[53]_reg``, ``beat_ready_reg``, ``write_ptr[1]_reg``). The
beat pins lie at the south-west corner, the far end of the partition from
its clock pin, so the tree reaches them last. The registered gate enables
removed the gates' own miss, but not the lateness of that corner.

3. Change
=========

After the tree, the port registers clocked more than 25 ps after the
mean get a clock buffer of their own in groups of neighbours on one leaf
net, fed from that leaf's net or from a net above it, whichever brings
the group's mean nearest the registers' mean (commit ``7c3ee65``). On
this run's placement the first two groups of beat queue registers came
to 379.1 ps and 389.3 ps against a mean of 390.0 ps.
