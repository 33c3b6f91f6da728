.. ==========================================================================
.. top-42.rst: the top's round with more hold margin and a rule for lone far loads
.. ==========================================================================

================================================================================
Runs top-41 and top-42: more hold margin in the round, a repeater for lone loads
================================================================================

Both runs started from run top-40's routed database (``8_route``, the
flow of commit ``c6a1564`` on the branch ``attempt/views-slew-limit``) and
ran the top's change round (``8_eco``) and the final stages again at
eight threads, on fe-31's routed database and timing views written with
each input's setup at the 160 ps slew limit (record top-40). Neither is
the top of record; run top-43 (record top-43) is.

1. Run top-41: twice the hold margin in the round
=================================================

Cause. Top-40's round repaired hold to +10.0 ps, its margin, and then
routed every net again, the clock nets with them. Sign-off then read
-2.1 ps at FF on two endpoints, both crossings from ``clk`` to ``aclk``
(``u_counters.count[516]_reg`` to ``u_regfile.s_axil_rdata[4]_reg``).

Change. The round's hold repair took twice the tree's margin, 20 ps.

Result. The round added 2,238 hold buffers (top-40: 216), for 24,588
cells and 3,627.5 um2 of cell area (top-40: 22,566 and 3,480.1). A
sign-off run in the branch's build folder failed ``electrical`` on one
pin at SS, ``_10233_/A`` at 348 ps against 320, and ``lvs`` on a GDS that
the run's make target had not written again. That folder held no sign-off
run of the partition, so sign-off gave each partition no power, and its
drop figure there (1.20%) is not a measure of the design; it is not used
anywhere.

``_10233_/A`` is one of two loads of ``u_regfile.s_axil_awready_reg``'s
output: the other (``u_regfile.write_word[9]_reg/SI``) sits beside the
register, and ``_10233_`` 98 um away. The round's repeater rules took
only a net's single load, so this lone far load went unrepaired, and the
reroute raised its slew over the limit.

2. Run top-42: a repeater for a lone far load
=============================================

Change. A load of a net with two to four loads that lies 80 um or more
from the driver and 50 um or more from every other load is taken like a
single load: from 240 ps, or from 160 ps with 200 ps of setup slack, it
gets a ``BUFx6f`` repeater half-way from the driver (``far_alone`` in
``flow/ccs_top/eco.tcl``). The round added 209 repeaters (top-41: 198),
among them one for ``_10233_/A``.

Result. ``signoff run signoff/ccs_top.toml`` on the databases of top-42,
copied into the main build folder beside fe-31's sign-off run:

=============================== ============ ============ ============
Figure                          top-40       top-41       top-42
=============================== ============ ============ ============
Cells                           22,566       24,588       24,599
Cell area (um2)                 3,480.1      3,627.5      3,629.1
Hold buffers added by the round 216          2,238        2,238
Sign-off ``electrical``         pass         1 pin over   pass
Sign-off setup at SS            pass         pass         +7.1 ps
Sign-off hold at FF             -2.1 ps      pass         +9.8 ps
Sign-off ``lvs``, ``drc``       not run      stale GDS    pass
=============================== ============ ============ ============

The verdict was ``SIGNOFF FAIL ccs_top``: every check passed but the
drop check (2.816% VSS, 2.883% VDD, the tool row, as on top-37) and
``record``, whose cell area (3,424.6 against 3,128.9 um2) and wire length
(552,610 against 539,360 um) had moved beyond 2% of ``runs/signoff.csv``,
which a new top of record renews with ``--record``.

3. The late change on top-42 (run eco-8)
========================================

``make eco-late-ccs_top`` on top-42 added 149 cells, removed 64, moved
none and routed 199 nets again with no router marker, but left setup at
-16.8 ps (TNS -46.0 ps) on three read data registers of the register
file. The worst::

    s_axil_araddr[6] (in)                      730.0 ps budget
    _15569_/Y (OR5x1), the address decode      ...
    _15935_/Y (AO221x1), the read multiplexer
    hold18136/Y (BUFx2)                         28.4 ps
    _15936_/Y (INVx1)
    hold18137/Y (BUFx2)                         28.0 ps
    _15957_/Y (AO222x2)
    hold18138/Y (BUFx2)                         40.9 ps
    eco_rectify_2/Y (AO21x2), the late change   33.0 ps
    u_regfile.s_axil_rdata[18]_reg/D            slack -16.7 ps

The three ``hold181xx`` buffers are top-42's, put on the read data's
shared tail by the round's 20 ps margin for the crossings from the
counters (``clk``) into the read data registers (``aclk``). The frozen
top keeps about 16 ps there, which the late change's gate then takes.
The margin for every path was too blunt: the skew that the reroute moves
is the one between the two clocks' separate trees. Run top-43 gives only
the crossings between ``clk`` and ``aclk`` the extra 10 ps.

4. Not run
==========

- Flat timing was not run on top-41 or top-42.
- No layout picture was drawn of top-41; ``ccs_top_top-42.png`` is not
  kept, since top-43 differs from it only in the round's cells.
