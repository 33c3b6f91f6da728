.. ==========================================================================
.. top-43.rst: top of record on partition views with setup at their slew limit
.. ==========================================================================

==============================================================================
Run top-43: top of record on views with setup at their slew limit
==============================================================================

Run top-43 took run top-40's routed database (``8_route``) through the
top's change round and the final stages again at eight threads, on
fe-31's routed database. Its flow is that of run top-42 (record top-42)
with one change in the round's hold repair. It replaces top-37 as the top
of record. The flow, now on main, differs from top-37's in four places:

- ``flow/lib/views.tcl`` sets a 160 ps ``max_transition`` on every data
  input of the partition's timing views and takes each input's setup
  value at that slew and its hold value at an ideal edge (records top-39
  and top-40). The top repairs the slow edges into the partitions from
  placement on, since its placement and later stages are keyed on the
  views.
- The round gives a repeater to a knot of loads at the end of a long wire
  (record top-40) and to a lone far load of a net with two to four loads
  (record top-42).
- The round's hold repair takes 10 ps more only on the crossings between
  ``clk`` and ``aclk``, as hold uncertainty between the two clocks for
  that repair alone. Top-40 missed hold by 2.1 ps at FF on two such
  crossings after the round's reroute moved the skew between the two
  trees; top-42's 20 ps margin for every path put 2,238 hold buffers in,
  three of them on the register file's read data, which the late change
  then could not close (record top-42).
- ``eco/ccs_top.resize`` names five frozen decode cells of the register
  file's read path for the late change's round (record eco-10).

The round took 26 minutes (two slew rounds, 209 repeaters, 2 knot
repeaters, 273 hold buffers, 554 cells changed, every net routed again,
no router marker).

1. Results
==========

=================================== ============ ============ ============
Figure                              top-37       top-40       top-43
=================================== ============ ============ ============
Cells (flow's count)                21,298       22,566       22,634
Cell area (um2)                     3,333.4      3,480.1      3,485.8
Sign-off verdict                    OPEN, drop   not run      OPEN, drop
Sign-off setup at SS                +9.5 ps      pass         +9.3 ps
Sign-off hold at FF                 +5.5 ps      -2.1 ps      +5.8 ps
Sign-off ``electrical``             pass         pass         pass
Flat timing at SS, worst slack      -1.8 ps      +7.1 ps      +7.5 ps
Flat timing at SS, pins over limit  15           0            0
Flat timing at SS, budget groups    7 over       10 over      9 over
Flat timing at FF, worst slack      +6.3 ps      not run      +0.4 ps
Targets, aclk to clk skew at SS     pass         not run      -53.9 ps
=================================== ============ ============ ============

``signoff run signoff/ccs_top.toml --record`` gave ``SIGNOFF OPEN
ccs_top``: 28 checks pass (among them equiv, gatesim, electrical,
slack, lvs, drc, mutants and levels), the lock compares equal, and only
the drop check fails (2.8156% VSS, 2.8833% VDD, the tool row
that top-33 to top-37 carry: sign-off feeds each partition at 16 points).
The run renewed the top's rows of ``runs/signoff.csv`` (cell area
3,281.35 um2, wire length 549,393 um, setup +9.3 ps, hold +5.8 ps,
288.1 mW).

``make -k flat-timing scan-shift-ccs_top targets-ccs_top ir-top`` on
fe-31 and top-43 (excerpt ``excerpts/flat_timing_top-43.txt``):

- Flat timing at SS: worst slack +7.5 ps (inside ``u_eng0``, an SRAM
  address), +8.7 ps into the partitions, no pin over its slew limit. It
  fails on one count: nine groups of partition pins use more of the
  period than the partition's SDC gives them (``beat_data`` 663.1 of
  620 ps on 13 pins, ``cfg_adapter`` 545.8 of 370, ``cfg_adapter_len``
  472.8, ``cfg_adapter_limit`` 524.7, ``evt_well`` 167.6 of 150,
  ``rec_last`` 553.8 of 540, ``rec_ready`` 338.6 of 280, ``rst_n``
  571.3 of 550, ``scan_in`` 475.7 of 300).
- Flat timing at FF passes: +0.4 ps (``u_eng2/evt_well_reg`` to
  ``u_counters.engine_well[2]_reg``), every hold budget held.
- Scan shift passes on 19 chains.
- The own drop check passes: 1.38% VSS and 1.02% VDD at the partitions'
  joins, 1.54% VSS and 1.17% VDD at the top's own cells.
- Targets fail on the skew at the crossing registers between ``aclk`` and
  ``clk``: -53.9 ps at SS and -45.5 ps at TT against the own bar of
  45 ps (``u_regfile.write_word[9]_reg`` to
  ``u_counters.count[224]_reg``), 40.1 ps at FF. Every crossing path
  meets setup and hold at sign-off, which times them as synchronous
  paths. The tree is top-40's, built again from placement when the views
  changed; the cause of the larger skew was not looked into.

2. The partition pins' room
===========================

Each budget group is held to its latest pin, but its pins do not all
use the period alike. ``scripts/port_room.tcl`` (``make port-room``)
times fe-31 alone at SS with its flow's SDC and gives each pin its room,
its budget plus the partition's own setup slack there, beside the top's
largest use of that pin over the four instances. Of 305 partition pins,
303 have room for what top-43 uses; two do not:

================= ======== ========== ========= ==================================
Pin               Use (ps) Room (ps)  Short     Inside the partition
================= ======== ========== ========= ==================================
``rec_ready``     338.6    297.5      41.1 ps   ``u_accumulator.ring_used[9]_reg``
                                                through 18 gates, clocked 60 ps
                                                before the mean at SS
``beat_data[39]`` 635.4    627.4      8.0 ps    ``u_front.u_beat_queue.stage_data``
                                                ``[39]_reg`` through six hold
                                                buffers (about 180 ps at SS)
================= ======== ========== ========= ==================================

Both capture registers hang on the partition's port register branch,
whose long wire from ``clkbuf_0_clk_regs`` (96 fF, 118 ps of slew) does
not scale with the corner: the port registers are clocked 41 to 60 ps
before the mean at SS and about 55 ps after it at FF. At FF the beat
inputs' hold budget (20 ps after the mean) then needs the hold buffers,
which cost three times as much at SS; at SS ``rec_ready``'s capture is
early. Flat, the same paths pass (+7.5 ps and more), since there the
launch and capture share the top's tree and its pessimism is removed;
the budget, counted from the mean, cannot carry that. A budget derived
on this top therefore cannot close fe-31 at those two pins; the port
registers' branch must scale with the tree (buffers in place of the
wire) before the partition is closed again to budgets derived here.

3. Not run
==========

- The partition was not closed again, so its sign-off stays at the
  plan's budgets, which the flat check finds exceeded (``flat_timing_ss``).
- The cause of the crossing skew target's miss was not looked into.
- The layout picture ``ccs_top_top-43.png`` was drawn with
  ``scripts/layout_picture.py`` (M1 to M7).
