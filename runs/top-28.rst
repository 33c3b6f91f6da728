.. ==========================================================================
.. top-28.rst: top on partition fe-28, repair on extracted wires
.. ==========================================================================

=====================================================================
Run top-28: top on run fe-28's views, slew repaired on extracted wires
=====================================================================

Run top-28 took the top of commit ``0a04679`` (RTL of ``acf3b01``) from
synthesis to GDS at ten threads, on the routed views of run fe-28 as they
stood before that run's second repair round. Its repair round now
repairs slew and capacitance on the extracted parasitics before the last
timing repair. It had a sign-off run of every check but drc, bench,
coverage and mutants, which were left out for time (bench, coverage and
mutants passed on the same RTL in a separate run of those checks alone).

1. Flow
=======

The flow ended at 0.0 ps setup and hold with 21,375 cells and no router
violation. Detailed routing was clean, and the repair round found 228
slew violations on the extracted wires, inserted 169 buffers, resized 26
cells, changed 739 cells in all and routed every net again with no
violation.

2. Sign-off
===========

The run ended ``SIGNOFF FAIL`` with 19 checks passed::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 19 pins over; worst output784/A 0.416 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
            fail drop/VSS: 2.8151 % (at most 2), 19.7 mV at u_eng0 (89.64, 302.913)
            fail drop/VDD: 2.8831 % (at most 2), 20.2 mV at u_eng0 (89.64, 303.297)
    FAIL  gatesim      24 of 25 items passed
            fail pending/*: nothing fails under the pending row ccs_top:gatesim:*: remove the row
    OPEN  levels       0 of 1 items passed
    FAIL  record       12 of 13 items passed
            fail power_mw: 287.68, recorded as 30.904 (within 0.618)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed

The following table compares the sign-off figures with run top-26.

=========================== ============== ==============
Item                        top-26         top-28
=========================== ============== ==============
Setup at SS (ps)            +7.2           +18.0
Hold (ps)                   +1.8           +0.3
Pins over the slew limit    61             19
Gate-level runs             0 of 24        24 of 24
Power (mW)                  30.9           287.7
IR drop (%)                 1.20           2.88
=========================== ============== ==============

Every gate-level run now passes, after the band's change of commit
``acf3b01``. The power figure now counts each partition with the 64.18 mW
of its own run, so the drop of 1.20% in run top-26, which rested on the
stopped runs' activity, was not a real pass. With the partitions' power
the drop is 2.82% on VSS and 2.88% on VDD against 2%, worst at points of
``u_eng0``. Where sign-off feeds the partitions' current was not examined
further, and the own drop check (``make ir-top``) did not finish in this
session. Slew repair on the extracted wires took the misses from 61 to
19, all at SS at the east column's output port buffers and one long
wire. The drc check was not run on this database.
