.. ==========================================================================
.. fe-26.rst: partition with port registers at the mean arrival
.. ==========================================================================

==================================================================
Run fe-26: partition with its port registers hung near the mean
==================================================================

Run fe-26 took the partition of commit ``7c3ee65`` (RTL of ``4e10b62``)
from synthesis to GDS and timing views, at eight threads through global
routing and at twelve from detailed routing on. Its first detailed
routing was killed by the kernel's out-of-memory killer while it saved
its database (20 GB, beside a top run and a sign-off run), and the stage
was run again alone. After the tree, 30 groups of port registers got a
clock buffer of their own (floorplan section 7.1, run fe-25). It had a
full sign-off run on the configuration of commit ``7ddc726`` with the new
supply points.

1. Flow
=======

The following table follows the run through the stages, against run
fe-24. Placement slack is taken with ideal clocks, the later figures
with the built tree, and the final ones on OpenRCX parasitics.

=========================== ========== ========== ========== ========== ==========
Item                        placed     tree       global     final      fe-24 final
=========================== ========== ========== ========== ========== ==========
Setup WNS at SS (ps)        0.0        -0.7       -1.1       0.0        0.0
Setup TNS at SS (ns)        0.000      -0.001     -0.003     0.000      0.000
Hold (ps)                   -13.8      -97.8      -65.1      -8.6       -17.1
Cells                       51,771     60,523     62,077     62,217     58,708
SLVT share (%)              0.1        0.3        1.0        1.2        0.7
Router violations                                            0          0
=========================== ========== ========== ========== ========== ==========

The repair round found 62 setup misses and 158 hold misses, resized 88
cells and changed 226 in all, and left hold 8.5 ps inside its margin of
10 ps at ``u_front.u_beat_queue.stage_data[34]_reg``.

2. Sign-off
===========

The run ended ``SIGNOFF FAIL`` with 24 checks passed. The failing lines::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.032564 ns (at least 0), beat_data[17] to
            u_front.u_beat_queue.stage_data[17]_reg/D; 77 of 17024 endpoints miss, by 1.887 ns in all
    FAIL  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.078366 ns (at most 0.04545),
            u_front.u_matcher.suppress[0]_reg/CLK at 0.4224, mean 0.3441; 60 of 387 port registers over
    FAIL  rtl          5 of 6 items passed
            fail registers: 2 of 8216 registers' next states differ from the RTL:
            u_front.u_matcher.high_minus[23], u_front.u_matcher.high_plus[23]

The following table compares the sign-off figures with run fe-24.

=========================== ============ ============
Item                        fe-24        fe-26
=========================== ============ ============
Setup at SS (ps)            -12.6        -32.6
Hold at FF (ps)             -2.7         +8.9
Port skew at SS (ps)        70.8 (44)    78.4 (60)
IR drop (%)                 0.95         0.71
Power at TT (mW)            63.3         64.3
Gate-level runs             8 of 8       24 of 24 items
DRC, LVS, electrical        pass         pass
=========================== ============ ============

Hold now passes at every corner, and the drop, with the supply points at
the 512 V6 arrays a net where the top's M7 straps cross the partition's
pins, is 0.71% against the partition's 1%. The setup miss moved from the
beat queue's count register to its port stage: the 64 stage registers
take ``beat_data`` straight from the pins, with hold buffers for the
minimum budget of 0 ps, and 77 endpoints miss by up to 32.6 ps. The port
skew now lies at the adapter matcher (``suppress[0]_reg`` 78.4 ps after
the mean), whose registers sit on port paths and were not among the
registers that the tree step moved, possibly because that step follows ports
through eight cells at most and groups by leaf net. The two registers
that the rtl check names are the adapter matcher's bit 23 of its
high sums, which passed in run fe-24; they were not examined further.
None of the three was diagnosed beyond these lines.
