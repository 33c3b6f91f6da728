.. ==========================================================================
.. top-26.rst: top with the closure floorplan on partition fe-26
.. ==========================================================================

================================================================
Run top-26: top with the closure floorplan, on run fe-26's views
================================================================

Run top-26 took the top of commit ``7ddc726`` (RTL of ``4e10b62``) from
synthesis to GDS at ten threads, on the routed views of run fe-26, and
had a full sign-off run on that commit's configuration. The flow ended
at 0.0 ps setup and hold with 20,779 cells and no router violation; its
repair round changed 161 cells.

1. Sign-off
===========

The run ended ``SIGNOFF FAIL`` with 24 checks passed::

    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2: %Error: fold_band.sv:796:
            Assertion failed in ccs_tb.dut.u_u_eng1.u_band: band state copy out of step
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 61 pins over; worst output771/A 0.5661 ns (at most 0.32)
    FAIL  ir           2 of 3 items passed
            fail pending/drop/*: nothing fails under the pending row
    OPEN  levels       0 of 1 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed

The following table compares the sign-off figures with run top-24.

=========================== ============== ==============
Item                        top-24         top-26
=========================== ============== ==============
Setup at SS (ps)            -12.7          +7.2
Output setup at SS (ps)     -25.9          pass
Hold (ps)                   +0.3           +1.8
Port skew (ps)              54.8           31.1
Pins over the slew limit    197            61
IR drop (%)                 7.09           1.20
DRC markers (336 windows)   9,027          0
Gate-level runs             stop at 0 ns   stop at 2,529 ns
=========================== ============== ==============

The gate-level runs now pass the first reset and stop later, on the
partition's assertion that the band's registered copies of its own state
agree, in ``u_eng1`` at 2,529 ns of the workload run. The partition's own
gate-level runs pass, and the top's runs give the partition's RTL random
start values, so the copies may start unequal until they are first
loaded. This was not examined further. The power check passed with 30.9
mW, against 281.4 mW in run top-24, on the activity of those stopped
runs, which seems to leave the partitions' power out, so the drop of
1.20% that passes rests on it and is not taken as closed. The top's own
drop check was not run on this database.

2. Own checks
=============

Flat timing at SS on the final databases of fe-26 and top-26 gave::

    Partition port budgets: 17 groups measured, 5 over the SDC's
    worst slack          top alone 7.2   partition -32.6   flat -22.4
    Worst path: u_dispatcher.beat_data[63]_reg/QN -> u_eng1/u_front.u_beat_queue.stage_data[63]_reg/D
    FLAT TIMING FAIL: worst slack -22.4 ps at ss

The groups over their budget are ``rec_data`` (570.7 ps) and
``rec_valid`` (569.7) against 540, ``cfg_adapter`` (388.5) against 370,
``scan_in`` (317.2) against 300 and ``rec_ready`` (294.4) against 280.
Flat timing at FF, the scan shift check and the target checks were not
run on these databases.
