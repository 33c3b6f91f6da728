.. ==========================================================================
.. fe-21.rst: partition with register names kept, routed and stopped
.. ==========================================================================

==========================================================
Run fe-21: partition with register names kept, not final
==========================================================

Run fe-21 took the partition from synthesis through detailed routing with
the flow of commit ``1c5d928`` and the ECO stage of commit ``55a364b``,
at four threads through the clock tree and eight for routing. Its RTL
was HEAD's at ``1c5d928`` (plan review cases 2 to 4), for which no bench
commit exists, so the run was stopped in its ECO round and run fe-22
followed on a later RTL. The run still decided three changes of the
flow, which are described below.

1. Register names
=================

The sign-off command's rtl group failed on run fe-20 with 63 registers
and 16 traceback SRAM inputs unmatched. The sign-off command reads the
RTL's register arrays as one flop word per array word. Synthesis packed
the same arrays into wider words (``u_band.pointer_word[0]`` of 64 bits),
and its purge then named the band's score flops after the alias
``u_band.flat_scores``::

    fail registers: 63 of 8057 registers' next states differ from the RTL
    note: 16 registers of the final netlist have no partner: u_band.pointer_word[0][2]_reg ...

Synthesis now maps register arrays to flops ahead of its own memory
passes and names the flops before the purge. The rtl group passes on the
synthesized netlist, at the floorplan with scan flops swapped, for both
the frozen RTL and the RTL of this run::

    PASS  rtl          7 of 7 items passed, 350 s

The new netlist of the frozen RTL takes 6,419.1 um2 of cells against
6,375.3 um2, which would have moved the side derived from the netlist
to the next grid step. The floorplan now holds the frozen core side of
170.10 um.

2. Clock slew at stragglers
===========================

In run fe-20, 15 register clock pins exceeded the 60 ps slew limit at
TT, up to 81.5 ps. Each of them was a register 50 to 88 um from its leaf
buffer, most in gated subtrees of a few registers, where the tree
builder put the leaves near the majority (``stage_well_end_reg`` at
87 um). Registers within 40 um of their leaf reached at most 45.8 ps.
The partition's tree now gives every register beyond 40 um of its leaf
driver a buffer beside it, shared by neighbours within 12 um and fed from
the net above the leaf::

    [INFO FLW-0067] Registers beyond 40.0 um of their leaf driver: 19 buffers.

After the tree no register lies more than 39.7 um from its driver.

3. Stages
=========

The following table follows the run through the stages. Placement
slack is taken with ideal clocks, the later figures with the built tree.

=========================== ========== ========== ========== ==========
Item                        placed     tree       global     routed
=========================== ========== ========== ========== ==========
Setup WNS at SS (ps)        -10.7      -8.1       -0.9       -2.4
Setup TNS at SS (ns)        -0.015     -0.025     -0.001     -0.002
Hold (ps)                   -14.8      -46.1      0.0        n/a
Cells                       48,031     52,273     52,771     52,771
SLVT share (%)              0.0        0.3        0.4        0.4
Utilization (%)             55.7       57.3       57.4       57.4
=========================== ========== ========== ========== ==========

Global routing took 6 minutes with repair and left no overflow. Detailed
routing took 32 minutes at eight threads (peak 20.2 GB) and ended with no
violation. The routed slack comes from the ECO round's own reading of
the extracted parasitics. The round resized one cell and added 17 hold
buffers, which met setup and left every hold endpoint above the 10 ps
margin, before the run was stopped during its rerouting.

4. ECO round
============

The earlier round of run eco-1 rerouted only the nets that it changed,
and left 513 router markers. The round is now stage ``8_eco`` ahead of
the final stage. It extracts the routed database in a session of its own,
repairs, removes every signal wire and routes again on the kept guides,
and fails on any marker. A trial of the round on run fe-20's routed
database reached 983 markers during its third iteration, on a falling
count, when it was ended for memory while this run routed. No complete
round has therefore been seen before run fe-22.
