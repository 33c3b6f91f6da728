.. ==========================================================================
.. release-1.0.rst: make signoff of release 1.0
.. ==========================================================================

===========================================
Release 1.0: make signoff on commit 6b69223
===========================================

``make signoff FLOW_THREADS=8`` ran on a clean working tree of commit
``6b69223`` on 2026-12-25 and took 123 minutes. The build folder held the
stages of runs fe-31, top-37, eco-4 and eco-6, built by ``make`` in
earlier runs. Every stage key, which hashes the files that the stage
reads, matched the commit's files, so ``make gds`` and ``make eco``
rebuilt nothing, and the run consisted of the sign-off runs, the own
checks and the hand-off views. A run from an empty build folder was not
made. The partition's late change had been built again from its inputs by
the same flow in an earlier run and had given eco-4's database, netlist,
LEF and timing views byte for byte.

1. Sign-off
===========

Each level without a row in ``signoff/pending`` ran with the release bars.
The following table gives the verdicts (signoff 1.6d).

=================== ============ ======= ============ ================ =========
Configuration       Databases    Checks  Release bars Verdict          Minutes
=================== ============ ======= ============ ================ =========
``fold_engine``     fe-31        29 pass yes          ``SIGNOFF PASS`` 16
``ccs_top``         top-37       29 pass no           ``SIGNOFF OPEN`` 25
``fold_engine_eco`` eco-4        30 pass yes          ``SIGNOFF PASS`` 17
``ccs_top_eco``     eco-6        30 pass no           ``SIGNOFF OPEN`` 24
=================== ============ ======= ============ ================ =========

The only open check at the top, frozen and with the late change, is the
drop check. The tool's lines were::

    OPEN  ir           0 of 2 items passed, 789 s
            fail drop/VSS: 2.8144 % (at most 2), 19.7 mV at u_eng0 (89.64, 302.913) [open: tool: ...]
            fail drop/VDD: 2.8829 % (at most 2), 20.2 mV at u_eng0 (89.64, 303.297) [open: tool: ...]
    SIGNOFF OPEN ccs_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

and on eco-6 2.8086% on VSS and 2.8769% on VDD at the same places. The
figures equal those of the earlier sign-off runs on the same databases,
and the tool item stands as before: sign-off feeds each partition's
current at 16 points, while the layout joins each partition at 512 via
arrays a net. ``runs/excerpts/signoff.txt`` holds every level's verdict,
open lines, survivors and figures.

2. Own checks
=============

The ``checks`` step of ``make signoff`` runs its targets in order and stops
at the first that fails. The flat timing at SS failed, so flat timing at
FF, the targets and the top's own drop check did not run inside the
release run. They were run afterwards on the same build, with the same
commit's files, by ``make -k flat-timing-ff targets ir-top``. The late
change's flat timing step stopped the same way after SS, and its FF run
and the own drop check on eco-6 were run afterwards by ``make
flat-timing-ff`` and ``make ir-top`` given the late change's databases,
views and sign-off reports (``CHECKS_DIR=build/checks_eco``). The
following table gives the results.

=============================== ================================ ================================
Check                           Frozen (fe-31, top-37)           Late change (eco-4, eco-6)
=============================== ================================ ================================
Scan shift, 512-bit pattern     pass, 4 and 19 chains            not run
Flat timing at SS               fail, -1.8 ps, TNS -2.6 ps       fail, -1.0 ps, TNS -1.2 ps
Flat timing at FF               pass, +6.3 ps, hold budgets met  pass, +4.9 ps, hold budgets met
Targets                         pass                             not run
Top's drop at the joins         pass, 1.38% VSS, 1.02% VDD       pass, 1.38% VSS, 1.02% VDD
Top's drop at its own cells     pass, 1.56% VSS, 1.18% VDD       pass, 1.56% VSS, 1.18% VDD
=============================== ================================ ================================

The flat misses at SS are on the path of ``signoff/pending``'s rows
``flat_timing_ss`` and ``flat_timing_eco_ss``::

    Setup at ss (ps)                  top alone    partition         flat
    worst slack                            10.1          6.1         -1.8
    worst into partitions                  60.9            -         -1.8
    Worst path: u_dispatcher.beat_data[59]_reg/QN -> u_eng1/u_front.u_beat_queue.stage_data[59]_reg/D

``runs/excerpts/flat_timing.txt`` holds the four summaries. The late
change's scan shift and targets were not run, because the ECO adds no
register to a chain and moves no cell.

3. Views and pin order
======================

``make views`` and ``make views VIEWS_FROM=eco`` wrote the GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of
both modes for both levels, frozen and with the late change. The
partition's views equal, byte for byte, those that the flow wrote for
the top (frozen and eco-4), and the late change's LEF abstracts equal
the frozen ones. ``make pin-order`` wrote the pin order of both levels,
which equals ``doc/pins_fold_engine.rst`` and ``doc/pins_ccs_top.rst``
line for line apart from the run's name. These tables keep the names of
the runs that built the databases (fe-31 and top-37).

4. Not run or not met
=====================

- A ``make signoff`` from an empty build folder.
- The late change's scan shift and targets.
- ``--record`` was not given, so ``runs/signoff.csv`` keeps the rows of
  the earlier recorded runs on the same databases.
- The drop check at the top (tool item) and the flat timing at SS stay
  open, so the top is not signed off.
