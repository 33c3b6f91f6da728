.. ==========================================================================
.. fe-35.rst: partition's change round with the register tree's root upsized
.. ==========================================================================

==============================================================
Run fe-35: change round with the register tree's root upsized
==============================================================

Run fe-35 took fe-34's routed database (``8_route``, same RTL and the
same stages up to routing) through a new change round and the final
stage at eight threads (``make gds``, flow of commit ``60d2e95``), to
mend the port register branch that failed fe-34's sign-off (slew of
328.0 ps at its clock buffers' inputs at SS, port register skew of
48.8 ps at FF).

1. Cause
========

fe-34's final database shows the register tree's root net,
``clknet_0_clk_regs``, driven by one BUFx12 at (78, 85) um and carrying
48 loads across the whole partition: the two halves of the tree, six
SRAM clock buffers and 40 port clock buffers, 16 of which drive nothing.
The tree step hangs late port registers on buffers of their own in two
passes, and a group that the second pass moves leaves the first pass's
buffer without a load. The net has 70.5 fF of wire and 41 to 56 fF of
pins; its driver's output slew is 152 ps at SS and its far pins see
328 ps (``port_clock_buffer_1_32/A`` at (99, 8) um), where 106 ps of the
arrival is wire. The wire's delay does not scale with the corner, so
registers behind those far buffers stand late at FF.

Timed on placement estimates on fe-34's final database (one corner a
session), the root net gave:

=================================== =========== =========== =========== ===========
Change                              slew SS     latest FF   latest SS   earliest SS
=================================== =========== =========== =========== ===========
as built                            363.4 ps    +64.0 ps    +70.8 ps    -18.6 ps
empty buffers removed               329.3 ps    +53.5 ps    +55.4 ps    -15.3 ps
and root driver BUFx16f             303.8 ps    +47.7 ps    +46.0 ps    -10.9 ps
and root driver BUFx24              283.5 ps    +47.0 ps    +47.2 ps    -9.8 ps
=================================== =========== =========== =========== ===========

(slew at the port clock buffers' inputs; port registers against the mean
clock arrival; sign-off read 328.0 ps and +48.8 ps at FF where these
estimates read 363.4 ps and +64.0 ps).

2. Starts of the round
======================

The round removed the 16 empty buffers and gave every buffer that feeds
eight or more port clock buffers a BUFx16f. The first start also
replaced the beat queue's clock gate, which feeds ten of them, and
stopped on a variable of the round that the new code overwrote; the
rule now passes clock gates by. The second start stopped its setup
repair on RSZ-0074 before any move (net ``_01538_``, a global route that
misses a pin, as in fe-34) and repaired without rebuffering to -7.2 ps;
it was stopped. The third set each such net dont_touch and started the
repair again: four nets in turn, then ODB-0372 (a dont_touch net's pin
disconnected). The fourth, run fe-35, makes the global routes again
before the repair: the repair ran without a stop and met setup at its
15 ps margin, hold repair put in 81 buffers, the round changed 432
cells, and every net was routed again in 46 minutes with no violation.

3. Result
=========

The final stage read setup at -13.9 ps at SS (TNS -13.9 ps, one
endpoint): ``rec_ready`` to ``u_accumulator.ring_used[10]_reg/D``,
whose clock comes through ``port_clock_buffer_1_2`` straight from the
root at 311.6 ps, against 369.0 ps at the register that stands for the
mean. 63,020 cells, SLVT 1.3%, router 0 violations.

``signoff run signoff/fold_engine.toml --only slack,clocks,electrical``
(signoff 1.6d, three cores, its own output folder) then read::

    FAIL  clocks       9 of 11 items passed
            fail port_skew/func/SS/clk: 0.048652 ns (at most 0.04545),
            u_front.u_ingress.adapter[70]_reg/CLK at 0.2966, mean 0.3453;
            4 of 388 port registers over
            fail pending/port_skew/func/FF/clk: nothing fails under the
            pending row
    FAIL  electrical   10 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad
            between: scan_in[1]
            fail slew/func/SS: 11 pins over; worst _58163_/B 0.3247 ns
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.028651 ns, rec_ready to
            u_accumulator.ring_used[10]_reg/D; 13 of 17026 endpoints miss
    hold_slack_ns=0.005956

So the port register skew at FF and the slew at the port clock buffers
passed, but the faster root made the registers behind the root's port
clock buffers early: ``ring_used[10]`` stands 33.7 ps ahead of the mean
at SS and misses setup from ``rec_ready`` by 14.7 ps at the plan's
budget of 280 ps (28.7 ps at the 294 ps of the budgets file), and four
registers on gated branches stand up to 48.7 ps ahead. Eleven data
pins read up to 324.7 ps of slew after the reroute, and ``scan_in[1]``
reaches the scan input of ``u_front.u_ingress.adapter[70]_reg``
without a buffer: in 8_route it had none either, and fe-34's round had
put a hold buffer there by chance. Run fe-35's database was not kept;
the next run (fe-36) keeps the root's driver and adds the guards that
these misses call for.
