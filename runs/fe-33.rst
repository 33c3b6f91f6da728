.. ==========================================================================
.. fe-33.rst: partition built again to budgets derived on top-43 (stopped)
.. ==========================================================================

==============================================================================
Run fe-33: partition built again to budgets derived on top-43 (stopped)
==============================================================================

Run fe-33 (commits ``6a24435`` and ``36524dc`` on the branch
``attempt/fe-33``) built the partition again from its floorplan at twelve
threads, with synthesis taken from the main build by its key (same RTL,
script and settings). Two changes stood against run fe-31:

- The flow's functional SDC gave each pin that top-43 or eco-10 used
  beyond its group's budget that use plus 10 ps as its own budget (a
  first form of ``scripts/derive_budgets.py``): 160 pins, among them
  ``rec_ready`` at 351 ps (plan 280), ``beat_valid`` at 626 ps and 16
  beat data pins at 622 to 674 ps (plan 620).
- The port register groups were hung on the feed that brought them
  nearest the registers' mean at both corners, not at SS alone, and a
  feed more than 60 um from the group's buffer was also tried through a
  repeater halfway. On fe-31 the groups fed straight from the root of the
  register tree over 130 um of wire were at the mean at SS and up to
  44 ps late at FF (probe of fe-31's final database with one corner
  loaded at a time).

1. Results
==========

The tree step hung 20 and 12 groups (passes without and with the scan
ports), 1 and 6 of them through a repeater, within -15.5 to +18.1 ps of
the mean at SS and -9.9 to +17.3 ps at FF. Setup then read worse than
fe-31's at every stage:

=============================== ============ ============
Stage's own report (SS)         fe-31        fe-33
=============================== ============ ============
After the tree, worst slack     -0.5 ps      -39.9 ps
After the tree, total           -1.4 ps      -146.8 ps
Global routing, worst slack     -0.4 ps      -53.6 ps
Global routing, total           -0.4 ps      -320.2 ps
=============================== ============ ============

The worst path at global routing runs from ``rec_ready`` to
``u_accumulator.ring_used[10]_reg`` through 18 cells, all but the last
SLVT, 498 ps from the pin to the register. Timed on the global routes
(a probe of ``7_groute.odb``), the inputs below 0 ps were ``rec_ready``
-65.6 ps, ``beat_valid`` -42.1 ps and ``beat_data[34]``, ``[36]`` and
``[60]`` -11.1, -10.2 and -2.4 ps; every other class was within -1.3 ps.
The run was stopped in detailed routing.

2. Reading
==========

``rec_ready`` enters the update of the ring count, a chain of adders
that no sizing shortens by 60 ps: its room in fe-31 (budget plus the
partition's slack there, ``make port-room``) is 297.5 ps, and a budget
of 351 ps cannot be met without a change of the logic or of the port
registers' clock (on fe-31 at SS the path takes 482 ps from the pin to
``u_accumulator.ring_used[9]_reg``, which the port register branch
clocks 60 ps before the mean, a probe of fe-31's final database built
again from a clean folder at eight threads). The budgets of
such pins therefore cannot simply follow the top. The beat inputs lost
setup at SS to the port registers' new feeds (groups up to 15.5 ps
before the mean at SS); the two-corner choice trades setup at SS for
hold at FF, which was not measured further.

What followed (record top-44): the budgets are raised only within each
pin's measured room in fe-31 and eco-4, in a file that sign-off and the
project's checks read after the flow's SDC, while the flow keeps building
the partition to the plan's budgets; run top-44 then tried to bring the
top within them at ``rec_ready`` and the beat pins and failed (record
top-44). The two-corner port register choice is not kept.
