.. ==========================================================================
.. fe-23.rst: partition of the final RTL, stopped for its outline
.. ==========================================================================

====================================================
Run fe-23: partition of the final RTL, not finished
====================================================

Run fe-23 took the partition of commit ``9ce9429`` (RTL of ``6d7fe2b``,
with the plan review's cases 2 to 5) at eight threads from synthesis
into detailed routing on a new machine. It was stopped in detailed
routing, because the floorplan check of the same commit failed in CI,
and run fe-24 followed with a new outline. The run decided three
changes.

1. Synthesis
============

Synthesis of both levels first stopped in ABC::

    22.1. Extracting gate netlist of module `\ccs_top' to `<abc-temp-dir>/input.blif'..
    ERROR: ABC failed with status B

ABC crashed in ``&nf`` with a segmentation fault, because its library
had no buffer or inverter (``genlib library reader cannot detect the
buffer gate``). ABC reads the kit's logic libraries one by one and
refuses a library of only two cell classes on its own, so the inverter
and buffer library, read first, was dropped. Yosys's cache of merged
libraries reads each file alone as well. Synthesis now names that
library last and turns the cache off. The frozen RTL synthesized this
way gave 15,077.3 um2 against 15,594.2 um2 for the current RTL, so the
order of the libraries changed nothing that the floorplan sees.

2. Outline
==========

With scan flops swapped, the netlist takes 6,920.0 um2 of cells and
9,163.1 um2 of SRAMs, 8.7% more cell area than at the first freeze,
mostly from the four-lane emitter. In the frozen core side of
170.10 um that is 55.6%, and the floorplan check failed::

    FAIL utilization: 55.6% at the floorplan, target 54.0%

The core side is derived again at 54%, snapped up to the grid step:
172.80 um (53.9%), a partition of 174.96 um.

3. Clock gates on beat_valid
============================

The following table follows the run through the stages. Placement
slack is taken with ideal clocks, the later figures with the built tree.

=========================== ========== ========== ==========
Item                        placed     tree       global
=========================== ========== ========== ==========
Setup WNS at SS (ps)        -5.6       -18.2      -28.1
Setup TNS at SS (ns)        -0.010     -0.092     -0.145
Hold (ps)                   -15.3      -46.6      0.0
Cells                       51,765     55,821     56,185
SLVT share (%)              0.0        0.3        0.5
Utilization (%)             57.1       58.6       58.7
=========================== ========== ========== ==========

After the tree every setup miss lay behind ``beat_valid``. Five were the
beat queue's clock gates, whose enable comes from the port::

    -28.1  beat_valid -> u_front.u_beat_queue.g_entry[3].u_gate.u_icg/ENA

The port's budget counts from the mean register arrival (426.8 ps at
SS), but the tree puts each gate near its root (268.4 ps), and the
path inside the partition is three cells (84 ps). The enables had 87 ps
of hold to spare at FF, and the registers behind the gates 200 ps of
setup on their outputs. The ECO round now puts buffers on each gate's
clock pin until the enable meets with 10 ps. On the global-routing
database, two buffers a gate brought the enables to +11 to +22 ps and
the setup TNS from -188 to -9 ps (placement parasitics). The other
misses (``beat_ready_reg`` at -22.2 ps) carry hold buffers for the
port's minimum budget of 0 ps, and most of them lie behind the beat
queue's latch gate, which the same buffers delay.

Global routing left no overflow (463,402 um of wire). The detailed
routing, ECO, final and view stages were not reached.
