.. ==========================================================================
.. top-45.rst: the crossing rebalance alone on top-43 (attempt)
.. ==========================================================================

==============================================================================
Runs top-45 and top-46: the round's crossing rebalance alone on top-43
==============================================================================

Run top-45 (commit ``5fe7b9f`` on the branch ``attempt/top-45``) took run
top-43's routed database (``8_route``, copied from the build folder that
had just built top-43 again from an empty folder) through the top's
change round and the final stages at eight threads, with ``make gds``.
Its flow is top-43's with one change, the first step of top-44's round:
the round takes pad buffers off the root of a clock balanced against
``clk`` while that clock's crossing registers are late by more than half
a pad at SS and late at every corner, on the extracted wires
(``flow/lib/crossings.tcl``, keyed on the round alone so that the stages
before it stay top-43's).

1. Results
==========

The round took two pads off ``aclk``: its 46 crossing registers stood
45.3 ps after ``clk``'s 617 at SS before, 19.7 ps after the first pad
(a step of 25.7 ps) and -4.6 ps after the second, and +1.9 ps at FF. The
rest of the round ran as on top-43 (four slew rounds, 78 drivers made
stronger, 209 repeaters and 2 knot repeaters), with 108 hold buffers
against top-43's 273, and every net was routed again with no router
marker. The final database has 22,467 cells (top-43: 22,634) and meets
setup and hold in the flow's own timing.

The own checks in the branch's build folder (``make targets-ccs_top`` and
``make flat-timing``, with the derived budgets of single pins). A first
start of the flat check came after the fix below was committed, and make
began the round again for it; that start was stopped before the round
wrote anything but its parasitics, and the flat check ran with the
round's file as run and the final databases held (``make -o``):

=============================== ========================= =========================
Check                           top-43                    top-45
=============================== ========================= =========================
Crossing skew, SS / TT / FF     -53.9 / -45.5 / -40.1 ps  -25.6 / -27.5 / -28.0 ps
(bar 45 ps)                     (fail at SS and TT)       (pass)
Other targets                   pass                      pass
Flat timing at SS, slack        +7.5 ps                   +5.0 ps
Pins over their slew limit      0                         0
Budgets used beyond             ``rec_ready`` 338.6 of    ``rec_ready`` 342.0 of
                                294 ps, ``beat_data[39]`` 294 ps, ``beat_data[39]``
                                635.4 of 624 ps           638.2 of 624 ps (2 pins)
Flat hold at FF                 +0.4 ps                   +1.0 ps
Top alone, hold at FF           +5.8 ps                   +2.5 ps
=============================== ========================= =========================

The crossing skew target passes at every corner, the flat check keeps
top-43's two pins and no other, and the top's own hold at FF is thinner
(+2.5 ps for the top alone, the flat check's own figure; its path was
not read).

``signoff run signoff/ccs_top.toml`` in the branch's build folder passed
22 checks (size, structure, equivalence, design, RTL, bench, coverage,
placement, gate-level runs, parasitics, electrical, crossings, slack,
corners, power, grid, exceptions, clocks, constraints, SDC, LVS and
macros) and was then ended by the kernel for memory, with three other
runs on the machine; drop, mutants, routing, DRC, levels and goals were
not run, and it wrote no report, so its slack figures are not given
here.

Top-45 is not the top of record: its late change, hand-off views, scan
shift and drop checks were not built or run, and its round has the fault
below; run top-46 (section 3) ran the round with the fault fixed.

2. Fault in the round
=====================

The crossing code ran at the global level of the round's script and set
a variable named ``before``, which the round's own script keeps for the
cells' states ahead of its edits. The round therefore counted every cell
as changed (29,486) and locked none while it legalized: 223 cells whose
master did not change moved, by up to 1.6 um (a comparison of
``8_route.odb`` and ``8_eco.odb``). Run top-44 has the same fault. The
code is now a procedure of its own (commit ``877f35d``), which run
top-46 ran.

3. Run top-46: the round with the fault fixed
=============================================

Run top-46 (commit ``877f35d`` on the same branch) took top-43's routed
database through the round again at eight threads, with the crossing
code in a procedure of its own, in a copy of the build folder of the
runs above. The round took the same two pads off ``aclk`` (45.3 ps,
19.7 ps, then -4.6 ps at SS and +1.9 ps at FF), made the same 78 drivers
stronger and added the same 209 repeaters, 2 knot repeaters and 108 hold
buffers, and counted 389 changed cells (30 resized, 359 added; the two
pads removed). Between ``8_route.odb`` and ``8_eco.odb`` no cell whose
master stayed the same moved, and 10 of the 30 resized cells moved. The
final database has 22,467 cells and meets setup and hold in the flow's
own timing (``into_block`` +16.9 ps, ``from_block`` +110.6 ps).

The own checks in that folder (``make targets-ccs_top`` and
``make flat-timing``, with the derived budgets of single pins):

=============================== ========================= =========================
Check                           top-45                    top-46
=============================== ========================= =========================
Crossing skew, SS / TT / FF     -25.6 / -27.5 / -28.0 ps  -34.6 / -27.2 / -22.7 ps
Other targets                   pass                      pass
Flat timing at SS, slack        +5.0 ps                   +7.5 ps
Pins over their slew limit      0                         0
Budgets used beyond             ``rec_ready`` 342.0 of    ``rec_ready`` 339.5 of
                                294 ps, ``beat_data[39]`` 294 ps, ``beat_data[39]``
                                638.2 of 624 ps (2 pins)  638.0 of 624 ps (2 pins)
Flat hold at FF                 +1.0 ps                   +0.8 ps
Top alone, hold at FF           +2.5 ps                   +6.2 ps
=============================== ========================= =========================

On the own checks top-46 stands as top-43 does (flat slack +7.5 ps, the
same two pins over their room) and meets the crossing skew target.

Top-46 is the candidate for the next top of record. Its sign-off, late
change, hand-off views, scan shift and drop checks were not run.
