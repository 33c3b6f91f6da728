.. ==========================================================================
.. top-38.rst: partition inputs held to a slew limit in the top's round
.. ==========================================================================

=====================================================================
Run top-38: partition inputs held to 120 ps in the top's change round
=====================================================================

Run top-38 ran the top's change round (stage ``8_eco``) and the final
stage again at eight threads on run top-37's routed database, with one
change to ``flow/ccs_top/eco.tcl``: the slew rounds also took every
partition data input over 120 ps, made its driver stronger, and gave an
input still over 320 ps a repeater half-way from its driver. The change
was not kept; run top-39 holds the partition inputs through the
partition's timing views instead. The stage took 38 minutes.

1. Cause
========

The partition's timing views give each input one setup and hold value
for an ideal edge and set no slew limit on the pin. On run top-37's
extracted wires at SS (the top on the views, ``slew_max`` of each pin),
652 of the 784 partition data inputs stood over 60 ps, 425 over 150 ps
and 15 over 320 ps, the limit of the first cell inside
(``u_eng2/cfg_adapter[77]`` at 370.2 ps). The flat timing miss at SS
(-1.8 ps at ``u_eng1/beat_data[59]``, 183.3 ps) comes from the same
edges (run eco-7, section 1).

2. Results
==========

The round's rounds found 572, 562, 551 and 549 partition inputs over
120 ps, and made 1,197 drivers stronger in all against 156 in run
top-37, with 333 repeaters against 208. The following table gives the
slew at the partition inputs on the final database (top on the views,
SS, ``slew_max``).

=================== ============ ============
Partition inputs    top-37       top-38
=================== ============ ============
over 120 ps         472          535
over 150 ps         425          459
over 200 ps         294          185
over 272 ps         80           19
over 320 ps         15           6
=================== ============ ============

The flat timing check with top-38 and fe-31 (``make flat-timing``, which
now also holds every pin to its Liberty limit at SS):

- SS: worst slack +7.5 ps (top on the views +9.2 ps); 8 pins over their
  slew limit, worst ``u_eng2/input221/A`` at 375.2 ps against 320 ps,
  the first cell inside behind ``u_eng2/cfg_adapter[95]``, and two
  repeaters of the round itself (``slew_repeater_u_eng3_beat_data_20``
  at 366.6 ps). The top's use of each group of partition pins fell
  (``beat_data`` 505.2 ps against 669.8 ps on top-37, ``rec_ready``
  291.4 against 325.2, ``cfg_adapter`` 356.0 against 415.5).
- FF: pass, worst hold slack +5.3 ps, every hold budget met.

3. Reading
==========

Most of these inputs sit at the end of a long spine or channel wire, so
their slew follows the wire, not the driver: ``u_eng1/beat_data[59]``
stood at 549 ps on the routed wires before the round, and a driver four
steps stronger took it to 527 ps. The stronger drivers added 16.7 um2 of
cell area and did not lower the count. The cure is a buffer near the
pin, placed while the top is placed, which repair does once the views
carry a limit on their inputs: ``repair_design`` on run top-37's placed
database with such a limit took the inputs over 120 ps from 584 to 4
(988 buffers in 353 nets), in a session of its own.
