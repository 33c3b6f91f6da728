.. ==========================================================================
.. fe-31.rst: partition with hold budgets from the flat run, signed off
.. ==========================================================================

======================================================================
Run fe-31: partition with hold budgets from the flat run, signed off
======================================================================

Run fe-31 took the partition of commit ``1ee170f`` from floorplan to GDS
and timing views at eight threads (synthesis unchanged from run fe-28),
and had two full sign-off runs. The second, with the sign-off files of
commit ``7d93351``, ended ``SIGNOFF PASS``. The flow files of the
partition are the same in both commits, and the files changed in
``7d93351`` (the shift mode's SDC, the sign-off configuration, the open
items and ``runs/signoff.csv``) are read by no flow stage.

1. Cause and change
===================

Run fe-28 kept -13.7 ps of setup at the beat queue's port stage and
-5.4 ps of hold at ``evt_calls[0]_reg`` after its second repair round.
Both came from the inputs' hold budget of zero (floorplan section 5.1):

- The port registers' branch of the tree is clocked about 45 ps before
  the mean at SS and 45 ps after it at FF, since its long wire does not
  scale with the corner. With a hold budget of zero, the flow put four
  hold buffers on every beat input, and ``evt_calls[0]_reg`` was left
  with +13.3 ps of setup against -5.3 ps of hold, a window narrower than
  any delay cell of the kit (the smallest, HB1, costs about 16 ps at SS
  for 7 ps at FF).
- The flat timing at FF on runs fe-28 and top-28 measured the earliest
  arrival of each input group from the partition's mean register arrival:
  ``beat_data`` 34.3 ps, ``beat_valid`` 69.3, ``rec_ready`` 63.4,
  ``cfg_adapter`` 79.0, ``rst_n`` 121.3, ``scan_in`` 51.9. The flat check
  at SS and FF of those databases passes at FF (hold +0.3 ps, worst in
  the top's own logic; +56.0 ps into the partitions where the partition
  alone read -21.0 ps).

The changes:

- ``1ee170f``: hold budgets of about half those figures in the
  functional SDC (20, 40, 30, 40, 60 and 20 ps). The flat check now
  measures them at FF and fails where the SDC's budget is larger (bad
  case ``flat_hold_budget``). The repair round's hold delay cells are
  graded (HB1 to HB4) and placed on the hold path's pin with the most
  setup slack through it.
  The measurement passes on runs fe-28 and top-28, and fails on the bad
  case's SDC (``beat_data`` budget 500 ps) with "inputs that arrive
  earlier than the partition's hold budgets: beat_data input 34.3 ps
  against 500", run as ``make flat-timing-ff`` with the case's settings;
  the ``bad-flat_hold_budget`` target itself was not run.
- ``7d93351``: the same budgets in the shift mode's SDC and in the
  sign-off configurations' port entries, after the first sign-off.

A run from fe-28's routed database with only the graded delay cells
(run fe-30, stopped in its final routing for memory) showed in its flow
log what they could reach under the old budgets: the four port stage
registers met hold and kept 9.5 to 21.6 ps of setup, while
``evt_calls[0]_reg`` kept -5.1 ps of hold, since no cell fitted into
17.1 ps of setup slack on its other input.

2. Flow
=======

The following table follows the run through the stages, from the flow's
own timing.

=========================== ========== ========== ========== ==========
Item                        placed     tree       global     final
=========================== ========== ========== ========== ==========
Setup WNS at SS (ps)        0.0        -0.5       -0.4       0.0
Hold (ps)                   -14.4      -55.6      -21.5      0.0
Cells                       52,006     59,752     60,545     60,626
SLVT share (%)              0.1        0.4        0.7        0.7
Router violations                                            0
=========================== ========== ========== ========== ==========

Placement is the same as fe-28's, since no placement stage reads the
inputs' minimum delays. Detailed routing took 32 minutes at eight threads
(peak 21.9 GB). The repair round clocked ``evt_well_reg`` and
``ahead[10]_reg`` through a buffer of their own, repaired 47 setup and 78
hold endpoints, needed no delay cell, changed 117 cells and routed every
net again in 34 minutes (peak 23.9 GB) with no violation.

3. Sign-off
===========

The first sign-off (sign-off files of ``1ee170f``) ended ``SIGNOFF FAIL``
with 25 checks passed::

    FAIL  slack        33 of 37 items passed
            fail hold/shift/SS: -0.024415 ns (at least 0), cfg_adapter[78] to
            u_front.u_beat_queue.pending_adapter[78]_reg/D; 106 of 17024 endpoints miss
    FAIL  sdc          19 of 20 items passed
            fail input_delay/func: beat_data[0] ... [0.02, 0.62] ns against the mean
            clock arrival at SS (min at most 0, max at least 0.62) ...

Setup (+6.1 ps) and hold in the functional mode passed. The shift mode's
SDC still gave the inputs a minimum of zero, which no flow stage repairs
(the flow reads the functional SDC only), and the configuration's port
entries still allowed a minimum of zero. Both now carry the budgets. The
second sign-off ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS fold_engine: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

The run folder held no copy of the locked limits, so lock was not
applicable there; ``signoff lock`` in the project passes. The figures:

=========================== ==============
Item                        fe-31
=========================== ==============
Setup at SS (ps)            +6.1
Hold, worst mode (ps)       +7.1
Port skew at SS (ps)        44.8 (limit 45.45)
Drop (%)                    0.71 VDD, 0.60 VSS
Power at TT (mW)            64.2
Cell area (um2)             8,083
Wire length (um)            369,300
=========================== ==============

Port skew passes by 0.65 ps (``u_emitter.rec_data[104]_reg``, 44.8 ps
before the mean at SS): the margin is small and a later change of the
tree could lose it.

Not run on this partition: the flat timing with a top built on its views
(the budgets rest on runs fe-28 and top-28), the scan shift check and the
targets script.

4. Late change on this database
===============================

``make eco-late-fold_engine`` ran on fe-31's final database at four
threads. Synthesis of the patched RTL, the patch step and placement
passed. The repair step stopped in detailed routing with a pin that has
no access (DRT-1231) after 8 minutes at 21.8 GB, so the ECO level was
not built.

The layout picture is ``fold_engine_fe-31.png`` (GDS, M6 and below).
