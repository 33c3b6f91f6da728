.. ==========================================================================
.. top-31.rst: top on fe-31's views, and run top-32 on fe-28's
.. ==========================================================================

======================================================
Runs top-31 and top-32: slew repair before the reroute
======================================================

Both runs test the top's repair round with drivers made stronger on the
extracted wires before ``repair_design``, and repeaters on pins that stay
over a threshold. Run top-32 took the top of commit ``1ee170f`` from
floorplan to its final stage at six threads on run fe-28's final views
(after its second repair round). Run top-31 took the top of commit
``3395b00`` from floorplan to GDS at eight threads on run fe-31's views.
Neither had a full sign-off; each had sign-off's electrical check, and
top-31 also its slack and clocks checks, in runs of their own.

1. Cause
========

In run top-28, ``repair_design`` in the repair round left pins that the
round's full reroute then took over the limit: ``output784/A`` stood at
316 ps on the routed wires before the round and 416 ps after it, driven
over 151 um of the channel by a BUFx2 repeater, and ``output786/A`` at
336 ps was not repaired at all. ``repair_design`` judges a net on its own
estimate of the wire.

2. Changes and results
======================

=============================== =============== ===============
Item                            top-32          top-31
=============================== =============== ===============
Commit                          ``1ee170f``     ``3395b00``
Partition views                 fe-28           fe-31
Stronger drivers, threshold     272 ps, 4 steps 224 ps, 6 steps
Repeaters, threshold            320 ps          272 ps
Drivers made stronger           192             378
Repeaters                       23              89
Setup at SS, flow (ps)          0.0             -16.7
Slew misses SS / TT / FF        3 / 2 / 1       9 / 36 / 97
Worst slew at SS (ps)           366 (_15010_/B) 367 (output768/A)
Cells                           21,495          21,095
=============================== =============== ===============

Run top-32 cut the slew misses at SS from 19 (top-28) to 3. Its three
pins were at 267, 271 and 319 ps on the wires before the round and rose
by up to 37% in the reroute, which led to the lower thresholds of
``3395b00``. Those made run top-31 worse: its repeaters sit half-way to
one load of nets with many loads, such as ``slew_repeater__13671__B215553``
on the 96-load net of ``place8723`` (now a BUFx24), whose input wire then
costs 183 ps and gives the setup miss (sign-off: -16.7 ps,
``u_packer.select[0]_reg`` to ``u_packer.write_data[7]_reg``, 2 of 7,637
endpoints); several repeaters' own inputs are over the limit at FF. Hold
passes (+6.1 ps) and so do the clocks (16 of 16).

The next attempt keeps top-32's thresholds and adds a repeater only on a
net with a single load; it has not run.

Both runs' netlists are broken, which none of the checks that ran on
them could see (sign-off's equivalence and LVS were not run). The
repeater step took every pin over its threshold, driver outputs too, and
``insert_buffer -load_pins`` given a driver's output pin moved that driver
onto the new net beside the repeater's output and left the repeater's
input undriven: in top-31's final netlist, ``_13326_/Y`` and
``slew_repeater__13326__Y15480`` both drive
``slew_repeater__13326__Y_net15465``, while ``_05934_`` feeds two
repeaters and has no driver. The check of every signal net's drivers
that the repair round now makes, run on its own in a session on each
database, finds no fault on top-31's routed database before the round
and 26 nets with no driver or with several on its final database. 33 of top-31's 89 repeaters and 13 of top-32's 23
stand on driver outputs. The setup, hold and slew figures above are
those of the broken netlists. The repair round now takes load pins only
and stops when any net has no driver or several.

3. Stages of top-31
===================

=========================== ========== ========== ========== ==========
Item                        placed     tree       global     final
=========================== ========== ========== ========== ==========
Setup WNS at SS (ps)        -0.3       0.0        0.0        -16.7
Hold (ps)                   -27.8      0.0        0.0        0.0
Cells                       18,495     20,554     20,614     21,095
=========================== ========== ========== ========== ==========

Detailed routing took 26 minutes (peak 12.6 GB) and the round's reroute
24 minutes (peak 14.4 GB), both with no violation.

Not run on top-31 or top-32: the full sign-off (so levels, IR drop,
power, gate-level runs, DRC and LVS of these tops are not known), the
flat timing, scan shift and targets scripts.
