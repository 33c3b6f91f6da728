.. ==========================================================================
.. top-33.rst: top on fe-31's views with load-pin repeaters
.. ==========================================================================

=============================================
Run top-33: repair round with load-pin repeaters
=============================================

Run top-33 took run top-31's routed database (commit ``3395b00``, run
fe-31's views) through the repair round, the final stage and GDS again,
with the repair round of this record's commit, at eight threads. Every
stage before the round is top-31's. Sign-off ran in full
(``signoff run signoff/ccs_top.toml``, signoff 1.6d) in the run's folder,
beside run fe-31's passing sign-off report.

1. Cause
========

Runs top-31 and top-32 put their slew repeaters on every pin over the
threshold, driver outputs too. ``insert_buffer -load_pins`` given a
driver's output pin moved the driver onto the new net beside the
repeater's output and left the repeater's input undriven, so both
netlists are broken (record of run top-31). Their figures say nothing
about the repair itself.

2. Changes
==========

- Repeaters go on load pins only. After the repeaters, the round checks
  that every signal net has one driver, and stops otherwise. The check
  finds no fault on top-31's routed database and 26 nets on its final
  database, each checked in a session of its own.
- Drivers are made stronger from 85% of the limit over four steps, as in
  top-32; a load pin gets a repeater half-way from its driver when it is
  over the limit, or over 75% of it as its net's only load.

3. Results
==========

=================================== ====================================
Item                                top-33
=================================== ====================================
Drivers made stronger               155
Repeaters                           75
Cells                               21,160
Setup at SS, sign-off (ps)          +8.7 (func, SS)
Hold, sign-off (ps)                 +3.4 (func and shift, SS)
Port skew (ps)                      42.7 (at most 45.45)
Slew misses SS / TT / FF            2 / 1 / 1 (func and shift)
Worst slew at SS                    375 ps at ``output768/A``, 337 ps at
                                    ``_13741_/Y``
IR drop, sign-off                   2.81% VSS, 2.88% VDD (at most 2%)
DRC                                 0 judged markers on 336 of 1,680
                                    windows
Verdict                             FAIL: 26 passed; levels failed
                                    only because its open row had
                                    nothing left under it; ir and
                                    electrical open
=================================== ====================================

Every other check passed: equivalence, LVS, the 24 gate-level runs,
bench, coverage, mutants, slack (36 items), clocks (16), crossings,
routing, power (287.7 mW) and the grid. The round's reroute took 27
minutes at a peak of 14.5 GB.

The two slew misses have different causes:

- ``output768/A``: the only load of a BUFx3 153 um up the channel. It
  stood at 206 ps on the wires before the round, under every threshold,
  and at 375 ps after it, because the round's reroute put the whole net
  on M3 (``9_final.def``: one M3 segment from y 222.4 to 375.7 um).
- ``_13741_/Y``: an INVx1 that drives ``scan_in_stage[0]`` into a
  partition's ``scan_in`` pin. The ladder of stronger drivers began at
  INVx2, so it was never resized.

4. Drop
=======

The drop check was tried again with signoff 1.6d on this run. It still
feeds each partition's current at 16 points on M1 (``u_eng0_1`` to
``u_eng0_16`` in ``ir/VSS.voltage.csv``), and reads 2.81% on VSS and
2.88% on VDD at ``u_eng0`` (89.64, 302.91), as in run top-28. The row
stays open as a tool item, with the own check standing in.

5. Run top-34
=============

Run top-34 took the same routed database through the repair round of
commit ``1109cb2``: INVx1 added at the foot of the ladder of stronger
drivers, and a repeater for a single load 100 um or more from its driver
from 50% of the limit. It ran at eight threads, and sign-off ran only its
electrical and slack checks (``--only electrical,slack``).

=================================== ====================================
Item                                top-34
=================================== ====================================
Drivers made stronger               156
Repeaters                           220
Cells                               21,309
Slew misses                         none at any corner or mode
Setup at SS, sign-off (ps)          -28.2, 1 of 7,650 endpoints
Hold, sign-off (ps)                 +6.4
=================================== ====================================

Both slew misses of top-33 are gone, and no other pin is over. The setup
miss runs from ``u_eng2/rec_valid`` through the new repeater
``slew_repeater_place9443_A15569`` (BUFx6f, 117 ps) to
``u_packer.occupancy[9]_reg``: ``place9443/A`` had 107.5 ps of slack on
the wires before the round. The round's reroute took 30 minutes at a peak
of 14.1 GB.

6. Run top-35
=============

Run top-35 took the same routed database through the round of commit
``a0f5733``, with a setup guard: a load under the limit got its repeater only with 200 ps of setup
slack or more on the wires before the round. It ran at eight threads;
its full sign-off was stopped after its first checks, for want of memory
beside the late change's routing.

=================================== ====================================
Item                                top-35
=================================== ====================================
Drivers made stronger               156
Repeaters                           187
Cells                               21,284
Setup, hold (sign-off)              slack check passes (36 of 36)
Slew misses SS / TT / FF            2 / 0 / 0 (func and shift)
Worst slew at SS                    323.7 ps at ``place7891/A``,
                                    320.3 ps at ``_13468_/Y``
=================================== ====================================

Checks that passed before the stop: equivalence, structure, RTL, bench,
coverage, the 24 gate-level runs, placement, parasitics, grid, slack,
crossings and corners. ``place7891/A`` had a repeater in top-33 (over
75% as a single load) and lost it to the guard; ``_13468_/Y``, the output
of a logic gate that the ladder does not resize, was under the limit in
top-33 and top-34. The next run keeps the guard for the long loads under
75% only.

7. Run top-36
=============

Run top-36 took the same routed database through the round of commit
``601ee6a``, with the setup guard on the long loads under 75% only. Its
full sign-off ran at four jobs (``-j 4``).

=================================== ====================================
Item                                top-36
=================================== ====================================
Drivers made stronger               156
Repeaters                           211
Cells                               21,300
Setup, hold (sign-off)              slack check passes (36 of 36)
Slew misses SS / TT / FF            2 / 1 / 1 (func and shift)
Worst slew at SS                    356.3 ps at ``_13067_/B1``, 328.7 ps
                                    at the input of
                                    ``slew_repeater_place9466_A15606``
=================================== ====================================

Equivalence, LVS, the gate-level runs, bench, coverage, clocks, routing,
power and the other checks that had finished passed; the drop check read
2.81% and 2.88% again.

Both misses come from a fault of the round: it aimed a repeater half-way
between the driver's cell origin and the load's, and for a partition's
output pin that origin is the partition's corner. ``u_eng2``'s origin
(2.2, 2.2) stood for ``u_eng2/rec_data[115]`` at (114.3, 177.0), so the
repeater of ``_13067_/B1`` was aimed at (132.4, 91.3), inside the
partition, and legalized to (177.8, 91.3), beside it, with the whole wire
to the load still behind it. The same fault measured the 100 um of the
long-load rule from the corner. Every repeater that these runs put on a
partition's output net carries the fault, in top-33 to top-36 alike. The
round now takes both ends from the pins' own shapes.

8. Run top-37
=============

Run top-37 took the same routed database through the round of commit
``5198163``, with repeaters aimed between the pins' own shapes, at eight
threads. Its full sign-off ran with signoff 1.6d in the run's folder,
beside run fe-31's passing report::

    OPEN  ir           0 of 2 items passed, 785 s
            fail drop/VSS: 2.8144 % (at most 2), 19.7 mV at u_eng0 (89.64, 302.913) [open: tool: ...]
            fail drop/VDD: 2.8829 % (at most 2), 20.2 mV at u_eng0 (89.64, 303.297) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1460 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN ccs_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

=================================== ====================================
Item                                top-37
=================================== ====================================
Drivers made stronger               156
Repeaters                           208
Cells                               21,298
Setup at SS, sign-off (ps)          +9.5
Hold, sign-off (ps)                 +5.5
Port skew (ps)                      43.1 (at most 45.45)
Slew                                passes at every corner and mode
IR drop, sign-off                   2.81% VSS, 2.88% VDD (tool item)
DRC                                 0 judged markers on 336 of 1,680
                                    windows
Power at TT                         287.7 mW
Verdict                             OPEN: 28 passed, ir open
=================================== ====================================

The round's reroute took about 30 minutes (peak about 14 GB). With the
same database and round, runs top-33 to top-36 each left two slew misses
at places that moved from run to run, since the full reroute changes the
layers of long nets; top-37 has none, and how close its worst pin is to
the limit was not read.

9. Own checks on fe-31 and top-37
=================================

``make scan-shift flat-timing targets`` ran in the run's folder:

- Scan shift passes on the partition (4 chains) and on the top with its
  four partitions (19 chains), each with a pattern of 512 bits.
- Flat timing at SS reads -1.8 ps (2 endpoints, -2.6 ps in all) from
  ``u_dispatcher.beat_data[59]_reg`` to ``u_eng1`` and ``u_eng3``
  ``u_front.u_beat_queue.stage_data[59]_reg``, where the top alone on the
  partition's views reads +10.1 ps and the partition alone +6.1 ps.
- Flat timing at FF passes at +6.3 ps (a second make after the SS
  failure stopped the first), and the targets script passes
  (``TARGETS PASS``).
- The top's own drop check (``make ir-top``) passes on top-37 with each
  partition's 64.2 mW of run fe-31 spread over its 512 joins a net and
  the top's own cells at 31.0 mW::

    IR drop VDD, top cells               1.18%      at most 2.00%  pass
    IR drop VDD, partition joins         1.02%      at most 2.00%  pass  u_eng2 join 480 at 4.90, 175.14 um
    IR drop VSS, top cells               1.56%      at most 2.00%  pass
    IR drop VSS, partition joins         1.38%      at most 2.00%  pass  u_eng0 join 480 at 4.16, 386.61 um
    IR TOP PASS

- ``make pictures unit-area`` drew ``fold_engine_fe-31_placed.png`` and
  ``ccs_top_top-37_placed.png`` and counted the units again.
