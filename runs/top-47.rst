.. ==========================================================================
.. top-47.rst: top on the partition of the mended RTL
.. ==========================================================================

==================================================
Run top-47: top on the partition of the mended RTL
==================================================

Run top-47 built the top from synthesis to GDS at eight threads
(``make gds``, flow of commit ``3652987``) on the timing views of run
fe-34. Its flow is top-43's with two changes to the change round on the
routed database: the crossing rebalance of run top-46 (commit
``40d8330``) and the guard for a setup repair that stops on a global
route (commit ``45f4aaa``, which did not act here).

1. Flow
=======

The following table follows the run through the stages, from the flow's
own timing.

=========================== ========== ========== ========== ==========
Item                        placed     tree       global     final
=========================== ========== ========== ========== ==========
Setup WNS at SS (ps)        -18.3      0.0        0.0        0.0
Hold (ps)                   -18.9      0.0        0.0        0.0
Cells                       18,828     21,061     21,876     22,401
SLVT share (%)              0.1        0.1        0.2        0.2
Router violations                                            0
=========================== ========== ========== ========== ==========

The change round first took one pad buffer off ``aclk``'s root::

    [INFO FLW-0096] aclk crossing registers late by 15.7 ps at ss, 13.0 ps at ff; pad step 26.9 ps
    [INFO FLW-0096] aclk crossing registers late by -9.5 ps at ss, -1.6 ps at ff; pad step 26.6 ps
    [INFO FLW-0099] aclk: 1 pads off the root at 47 and 617 crossing registers

It then ran four slew rounds (177 pins over 272 ps on the extracted wires
at the first, 101 at the last), made 79 drivers stronger, added 226
repeaters and 1 knot repeater, 39 buffers by repair_design and 260 hold
buffers (+10.0 ps at its margin), changed 555 cells and routed every net
again with no router marker.

2. Checks
=========

``make -k checks`` on fe-34 and top-47, with the budgets file derived on
top-43 and eco-10:

=============================== =================================================
Check                           top-47 on fe-34
=============================== =================================================
Scan shift                      pass, 4 chains and 19 chains
Flat timing at SS               fail: slack +0.6 ps (top alone +14.0 ps), 19
                                partition pins beyond their budgets (worst
                                ``beat_data[39]`` 653.3 ps of 624 ps, ``rec_ready``
                                345.4 ps of 294 ps), 12 pins over their slew
                                limit (``u_eng0/port_clock_buffer_1_32/A`` 328.0 ps)
Flat timing at FF               pass, +6.1 ps, every hold budget held
Targets                         pass; crossing skew -20.4 ps at SS, -13.9 ps at
                                TT, -12.9 ps at FF (top-43: -53.9, -45.5, -40.1)
Top's own drop check            fail without a figure: the partition's sign-off
                                report, which it reads for each partition's
                                power, had not been written
=============================== =================================================

The flat check's worst path runs from ``u_packer.rec_ready[0]_reg`` to
``u_eng0/u_accumulator.ring_used[10]_reg``, as on top-43.

3. Sign-off
===========

``signoff run signoff/ccs_top.toml --record`` (six cores) ended::

    FAIL  levels       0 of 1 items passed
            fail fold_engine: no run of its own has judged this GDS
    SIGNOFF FAIL ccs_top (not signed off): 28 passed; failed: levels

Every other check passed, with setup +13.7 ps and hold +6.1 ps, DRC on
336 of 1,680 windows, mutants and the gate-level runs. ``levels`` fails
because the partition's own run (fe-34) failed. The drop check, which
read 2.81% on VSS and 2.88% on VDD on every top from top-28 to top-43,
passes with 1.20%::

    PASS  ir           2 of 2 items passed, 1160 s
            note: nothing fails under the pending row ccs_top:ir:drop/* in
            signoff 1.6d: remove the row if its fault is mended

The row is dropped; the cause of the change was not traced. The run
wrote its figures to ``runs/signoff.csv``. The late change was not taken
onto this top, and no hand-off views or pin order were written for it.
