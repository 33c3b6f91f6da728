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
