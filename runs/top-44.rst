.. ==========================================================================
.. top-44.rst: beat stage at the spine's centre, rec_ready beside the pins (not kept)
.. ==========================================================================

==============================================================================
Run top-44: beat stage at the centre, rec_ready beside the pins (not kept)
==============================================================================

Run top-44 (commit ``85830d8`` on the branch ``attempt/fe-33``) built the
top again from synthesis with ``make gds`` at six threads, on fe-31's
routed database and timing views, which the same build folder's run had
just built again from an empty folder (record fe-31's figures came out
unchanged). It aimed at the two partition pins whose use on top-43 exceeds
the partition's room (``rec_ready`` and ``beat_data[39]``, record top-43)
and at the crossing skew target. Against top-43's flow it changed:

- The dispatcher's beat stage (the data registers and their clock gate)
  in an area at the spine's centre above the chain stages, at the same
  distance from all four partitions' beat pins; on top-43 it stood in
  the west half, up to 663 ps from the eastern partitions' pins.
- The dispatcher's four valid registers in an area below the chain
  stages, beside the beat stage, since each takes the ready of all four
  partitions (beside each partition's pin, a first form read -93.8 ps at
  placement).
- Each partition's ``rec_ready`` register of the packer in an area
  beside that partition's pin, at the spine's edge, moved clear of the
  other areas and snapped to the site and row grid.
- The top's change round first takes pad buffers off the root of a clock
  balanced against ``clk`` while that clock's crossing registers are
  late by more than half a pad at SS and late at every corner, measured
  on the extracted wires (``flow/lib/crossings.tcl``). On top-43's routed
  database this had taken two pads off ``aclk`` (from 45.3 ps to -4.6 ps
  at SS and +1.9 ps at FF).

1. Results
==========

Stage figures from the flow's own timing at SS (top-43 from the same
build folder, whose figures equal its record):

=========================== ============ ============
Stage                       top-43       top-44
=========================== ============ ============
Placed, setup WNS           -32.6 ps     -48.8 ps
Placed, hold                -29.8 ps     -27.8 ps
Tree, setup WNS             0.0 ps       -25.4 ps
Global route, setup WNS     0.0 ps       0.0 ps
Final, setup and hold       0.0 / 0.0 ps 0.0 / 0.0 ps
Final cells (flow's count)  22,634       22,826
Final SLVT share            0.3%         0.7%
=========================== ============ ============

At placement the worst paths were ``rst_n`` and ``core_rst_n_reg`` into
the dispatcher and stream port (-46.3 and -48.8 ps), ``rec_ready[0]``
into ``u_eng0`` (-27.9 ps) and ``beat_ready`` of ``u_eng3`` into a valid
register (-31.9 ps); after the tree only ``rec_ready[0]`` (-25.4 ps)
stood below zero. The round took one pad off ``aclk`` (crossing registers
32.1 ps after ``clk``'s at SS before, +7.3 ps at SS and +12.9 ps at FF
after) and ended with every class met in the flow (``into_block`` +9.4 ps
at ``rec_ready[0]``, ``from_block`` +51.8 ps).

The flat timing check (``make flat-timing`` in the branch's build folder)
then failed at SS on every count:

=============================== ========================= =========================
Flat timing at SS               top-43 (budgets file)     top-44 (budgets file)
=============================== ========================= =========================
Worst slack                     +7.5 ps                   -20.5 ps, ``u_packer.rec_ready[0]_reg``
                                                          to ``u_eng0/u_accumulator.ring_used[9]_reg``
Pins over their slew limit      0                         2, worst ``wire15167/A`` 334.4 ps
Budgets used beyond             ``rec_ready`` 338.6 of    ``rec_ready`` 353.6 of 294 ps,
                                294 ps, ``beat_data[39]`` ``beat_data`` 692.4 of 620 ps (33 pins),
                                635.4 of 624 ps           ``beat_valid`` 641.2 of 620 ps,
                                                          ``rec_valid`` 645.7 of 540 ps,
                                                          ``rec_last`` 721.8 of 645 ps
Flat hold at FF                 +0.4 ps                   +3.8 ps
=============================== ========================= =========================

A sign-off run of the top in the branch's build folder failed
``electrical`` at the same pin (``wire15167/A`` at 334.4 ps at SS and
322.9 ps at TT, against 320 ps); setup, hold, equivalence, LVS, the
bench and the gate-level runs had passed when it was stopped, since the
top was not to be kept.

2. Reading
==========

Each of the packer's ``rec_ready`` registers takes the ``rec_valid`` and
``rec_last`` of all four partitions, as each valid register of the
dispatcher takes all four readies. Set beside one partition's pin, it
moves away from the other three, so those outputs of the partitions
(``rec_valid``, ``rec_last``) now use up to 721.8 ps where top-43 used
553.8 ps, and the register's own path into its partition did not become
shorter either (353.6 ps against top-43's 338.6 ps, a probe of the path
was not made). The beat stage at the centre took the farthest beat pins
from 663.1 ps on top-43 to 692.4 ps, which was not looked into further.
The flow's own timing on the partition's views read all of this as met
(+9.4 ps at ``rec_ready[0]``); why the views read 30 ps more at that pin
than the flat check was not looked into. The round's removal of an
``aclk`` pad did what it was for: the targets check (``make
targets-ccs_top`` in the branch's build folder) met the crossing skew bar
on top-44 (19.8 ps at SS, -19.1 ps at TT, -20.2 ps at FF against 45 ps;
top-43: -53.9, -45.5 and -40.1 ps), and every other target passed. That
change is taken alone onto top-43's flow in run top-45.

The round's crossing code ran at the global level of the round's
script and set a variable named ``before``, which the round's own script
keeps for the cells' states ahead of the edits. The round then counted
every cell as changed (29,845, against 554 on top-43) and locked none
while it legalized, so cells that the round did not touch could move
(on run top-45, which has the same code, 223 cells whose master did not
change moved, by up to 1.6 um). The code is now a procedure of its own on the branch
``attempt/top-45``, which run top-46 ran (record top-45).

3. What was kept
================

Nothing of the top's flow. The partition's budgets of single pins derived
within its room (``scripts/derive_budgets.py``, *floorplan and
clocking*, section 5.2) were kept on main with top-43 as the top of
record.
