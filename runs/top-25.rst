.. ==========================================================================
.. top-25.rst: top with the closure floorplan on the previous partition
.. ==========================================================================

=======================================================================
Run top-25: top with the closure floorplan, on the views of run fe-24
=======================================================================

Run top-25 took the top of commit ``8127c97`` (RTL of ``4e10b62``) from
synthesis to GDS at five threads, on the routed views of run fe-24,
whose pins and outline are those of the current partition. It tried the
top's changes for closure (floorplan section 7) while the partition was
built again, and was given part of a sign-off run (grid, routing,
electrical, slack, clocks, drc). It is not a sign-off run of the
design, because its partition is the previous one.

1. Results
==========

The following table follows the run through the stages, against run
top-24. Placement slack is taken with ideal clocks, the later figures
with the built tree, and the final ones on OpenRCX parasitics.

=========================== ========== ========== ========== ==========
Item                        placed     tree       global     final
=========================== ========== ========== ========== ==========
Setup WNS at SS (ps)        -22.7      0.0        -1.3       0.0
Setup TNS at SS (ns)        -0.023     0.000      -0.001     0.000
Hold (ps)                   -8.1       0.0        0.0        0.0
Cells (top's own)           18,645     20,913     20,984     21,115
Router violations                                            0
=========================== ========== ========== ========== ==========

Run top-24 ended at -19.4 ps with 19,740 cells. Global routing took 125
slew misses and repaired them with 68 buffers, and the repair round on
the routed database found no setup miss and 47 hold misses, which 24
buffers repaired.

2. Sign-off items
=================

The part of a sign-off run gave the following lines::

    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 45 pins over; worst input233/A 0.4747 ns (at most 0.32)
    FAIL  slack        36 of 38 items passed
            fail pending/setup/func/SS: nothing fails under the pending row
            fail pending/output_setup/func/SS: nothing fails under the pending row
    FAIL  clocks       16 of 17 items passed
            fail pending/port_skew/func/*/clk: nothing fails under the pending row
    FAIL  drc          3 of 4 items passed, 2836 s
            fail pending/rule/*: nothing fails under the pending row
            note: the deck ran on 336 of the die's 1680 windows; --seed draws others

Setup, the scan outputs' setup and the port skew at the scan stages now
pass, so their open items of run top-24 fail as stale. The grid passes
with the new M7 and M8 straps over the partitions, and the drc check
finds no judged marker on its 336 windows, where run top-24 had 9,027
(8,685 of them V6 spacing at the bare via stacks). Only the stale open
items fail. The drc check sampled a fifth of the die, as in run top-24,
and no other seed was drawn.

3. Slew
=======

``input233`` is the port buffer of ``scan_in[9]``. Global placement put
it at the channel's top, but the placement stage then moved it 175 um
down to the spine's edge (y 216.8 um), together with every other cell
above the spine between the partitions' outer edges, a step written for
cells left over the partitions when the channel had no rows. The wire
from the pin down the channel was then unbuffered again. The step now
moves only cells that stand over a partition (commit ``7ddc726``). On
this run's global placement the buffer then stays at y 379.1 um, and
placement moves 212 cells off the partitions.
