.. ==========================================================================
.. top-3.rst: first top placement with four partitions
.. ==========================================================================

=========================================
Run top-3: top placement and port budgets
=========================================

The top (RTL commit c835ca1) was placed around four instances of the
partition of run fe-2, read as its abstract LEF and one-corner Liberty
views. Its earlier attempt, top-2, gave a WNS of -378.6 ps, but its views
carried the partition's unbuffered clock net as an insertion delay of
2,854 ps and a clock pin of 1,835 fF. Paths out of the partitions then
started 2.5 ns early and looked safe::

     1   35.1 -2457.6 -2457.6 ^ u_eng1/beat_ready (fold_engine)
                      2574.2   slack (MET)

The abstract step now clears the clock pin's insertion delay and load in
the views while the partition has no tree, so that both levels are timed
with ideal clocks. The same path then fails::

     1   35.1  396.0  396.0 ^ u_eng1/beat_ready (fold_engine)
                     -176.9   slack (VIOLATED)

The top's figures were then taken, and the partition's port budgets were
measured on this placement (section 5 of the floorplan document). The
report read::

    [INFO FLW-0023] Partition 171.72 um, spine 40.50 um, east column 50.22 um, die 408.78 x 388.26 um
    [INFO FLW-0011] Clock clk chains (name length): 16 1494 17 1495
    [INFO FLW-0011] Clock aclk chains (name length): 18 192
    [INFO FLW-0022] Packed 257 instances into station_one.
    [INFO FLW-0050] wns_ps        -426.5
    to_output      -426.5  u_eng0/scan_out[2] -> scan_out[2]
    into_block     -360.1  scan_in[11] -> u_eng2/scan_in[3]

Every failing path crosses a partition edge or starts at ``rst_n``. The
scan paths between the north pins and the partitions' pin edges run about
190 um through the cell-free channel and take over 1 ns. The ready path
from ``u_eng1/beat_ready`` (318 ps inside the engine, where it is
combinational from the beat queue's state) through the dispatcher to its
beat registers misses by 177 ps. ``rst_n`` reaches the AXI4-Lite read data
before its register stage and misses by 27 ps. Register paths inside the
top meet with 58 ps to spare.

The following table compares the two top runs.

========================== ========== ==========
Item                       top-2      top-3
========================== ========== ==========
Partition views            as written cleared
Setup WNS at SS (ps)       -378.6     -426.5
Setup TNS at SS (ns)       -2.5       -16.9
Failing endpoints          not kept   108
Cells placed               17,814     17,798
========================== ========== ==========

Not run: clock trees, hold repair, routing and IR drop. The partitions'
insides are not part of the top's timing here, and no flat timing was run.
