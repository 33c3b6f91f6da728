.. ==========================================================================
.. top-50.rst: top of record on fe-36's derated views
.. ==========================================================================

==============================================
Run top-50: top of record on fe-36's derated views
==============================================

Run top-50 built the top again from the floorplan to GDS (``make gds``
at eight threads, commit ``5c1f50b``) on new timing views of run fe-36,
written by the views step of commit ``3d8dbbe``. The partition's
databases are fe-36's; only its views changed. The top's flow and round
are top-49's (commit ``c0a3962``).

1. The views
============

On fe-36 and top-49 the flat check at SS read -12.9 ps from
``u_packer.rec_ready[2]_reg`` to
``u_eng2/u_accumulator.ring_used[10]_reg``, where the top timed on the
partition's views read +14.5 ps (record top-49). The two runs differ
inside the partition, after its ``rec_ready`` pin:

=================================== =============== ================
Item (ps, SS)                       flat, top-49    view of fe-36
=================================== =============== ================
Data path from the pin to ``D``     511.1           nominal, at 160 ps
Capture clock from the partition's  307.9 (5% early) nominal
clock pin
Setup value at the pin              229.5           202.1
=================================== =============== ================

``write_timing_model`` ignores ``set_timing_derate``: a view written
from fe-36's routed database with the derates of the SDC and one written
with them removed are the same file, and the setup value at
``rec_ready`` is the nominal data path (at the view's input slew of
160 ps) less the nominal capture clock, plus the register's setup time.
With the derates (data 5% late, capture clock 5% early), the same
timing gives 243.2 ps at 160 ps of input slew. Sign-off, the flat check
and the partition's own sign-off all derate, so every view was
optimistic for setup into the partition, and for hold the other way
round. The clock-to-output tables need no change: the top derates the
view's arcs like those of any cell (``u_eng0/scan_out[1]`` reads 243.6 ps
at FF in the top, 0.95 of the table's value).

``flow/lib/view_arcs.tcl`` (commit ``3d8dbbe``) times each input's setup
and hold values again from an ideal edge at the pin, first without the
derates, and stops unless that gives the values that
``write_timing_model`` wrote to 0.01 ps, then with the derates, and writes
those into the view. On fe-36's slow view all 708 values (177 inputs,
rising and falling, setup and hold) matched to 0.0002 ps before the
derated ones were written. ``make view-arcs-bad`` raises one written
value by 1 ps, and the check stops there (FLW-0102). The flow's views of
fe-36 then read::

    [INFO FLW-0103] build/fold_engine/fold_engine_ss.lib: setup and hold of 177 inputs timed again with the derates, changed by up to 41.1 ps.
    [INFO FLW-0103] build/fold_engine/fold_engine_tt.lib: setup and hold of 177 inputs timed again with the derates, changed by up to 31.2 ps.
    [INFO FLW-0103] build/fold_engine/fold_engine_ff.lib: setup and hold of 177 inputs timed again with the derates, changed by up to 25.9 ps.

The top's stages from the floorplan on are keyed on the views, so the
top was built again from there.

2. Flow
=======

The following table follows the run through the stages, from the flow's
own timing.

=========================== ========== ========== ========== ==========
Item                        placed     tree       global     final
=========================== ========== ========== ========== ==========
Setup WNS at SS (ps)        -21.4      0.0        -1.2       0.0
Hold (ps)                   -18.2      0.0        -0.1       0.0
Cells                       18,977     21,261     22,100     22,656
SLVT share (%)              0.1        0.2        0.3        0.5
Router violations                                            0
=========================== ========== ========== ========== ==========

The worst path at global routing ran into the partition at ``rec_ready``
(``u_packer.rec_ready[2]_reg`` to ``u_eng2/rec_ready``, -1.2 ps), which
the views of top-48 had read 27 ps better. The change round gave::

    [INFO FLW-0078] Early port registers of clk: 16 pads ahead of leaf drivers, 0 registers clocked later one by one.
    [INFO FLW-0079] 0 clock leaf nets split for slew.
    [INFO FLW-0096] aclk crossing registers late by 16.4 ps at ss, 14.6 ps at ff; pad step 26.6 ps
    [INFO FLW-0096] aclk crossing registers late by -7.7 ps at ss, 0.5 ps at ff; pad step 26.5 ps
    [INFO FLW-0099] aclk: 1 pads off the root at 47 and 617 crossing registers

It then ran four slew rounds (140 pins over 272 ps at the first, 67 at
the last), made 93 drivers stronger, added 237 repeaters, 48 buffers by
repair_design and 256 hold buffers, changed 591 cells and routed every
net again with no router marker.

3. Checks
=========

``make -k scan-shift flat-timing targets`` and ``make port-room`` on
fe-36 and top-50, with the budgets file of commit ``6db3455`` (derived
on top-47's use):

=============================== =================================================
Check                           top-50 on fe-36
=============================== =================================================
Scan shift                      pass, 4 chains and 19 chains
Flat timing at SS               slack +13.3 ps (top alone +13.3 ps, partition
                                +1.0 ps), at ``u_station2.out_data[72]_reg`` to
                                ``trc_out_data[72]``; into the partitions +41.9 ps
                                flat and +26.6 ps on the views; no pin over its
                                slew limit; fail on 22 pins used beyond that
                                budgets file (worst ``u_eng3/beat_data[41]``
                                644.0 ps of 632 ps, ``u_eng0/rec_ready`` 291.5 ps
                                of 282 ps)
Flat timing at FF               pass, +4.9 ps (top alone +8.6 ps), every hold
                                budget held
Room (``make port-room``)       2 of 305 ports with more use than room in fe-36:
                                ``rec_ready`` 291.5 ps of 283.3 ps and
                                ``beat_data[41]`` 644.0 ps of 643.5 ps
=============================== =================================================

With the budgets derived on this run (commit ``5d3a47d``, section 5),
``make flat-timing-ss`` gave the same slack and failed on the two pins
beyond their room only::

    FLAT TIMING FAIL: port budgets used beyond the partition's SDC: beat_data input 644.0 ps against 641 (u_eng3/beat_data[41]; 1 pins), rec_ready input 291.5 ps against 281 (u_eng0/rec_ready; 1 pins)

At ``rec_ready`` the top on the views now reads +32.7 ps and the flat run
+44.5 ps (``u_packer.rec_ready[0]_reg`` to ``u_eng0``): the views are now
pessimistic there by 11.8 ps, the cost of the 160 ps input slew at which
they are characterized, where before they were optimistic by 27.4 ps.

The flat run meets setup through both pins beyond their room (+44.5 ps
at ``rec_ready``, +41.9 ps at ``beat_data[41]``). Use and room do not
count from the same point: the use is the flat arrival at the first pin
inside the partition, from the nominal mean clock arrival at the
partition's registers, while the room is the budget, which the
partition's SDC sets at the input of a BUFx4 driving cell (22.5 ps at
``rec_ready``) from the late clock arrival at a reference register, plus
the partition's slack. At ``rec_ready`` on top-49 the two differed by
53.8 ps at zero flat slack (22.5 ps of the driving cell, 16.0 ps of the
two clock references and 14.7 ps of clock reconvergence credit that only
the flat run gives). That bookkeeping was not changed; a pin beyond its
room is therefore not a pin that misses timing.

4. Sign-off
===========

``signoff run signoff/ccs_top.toml --record -j 5`` (signoff 1.6d, commit
``6794b94``) ended::

    OPEN  ir           0 of 2 items passed, 750 s
            fail drop/VSS: 2.8191 % (at most 2), 19.7 mV at u_eng0 (89.64, 302.913) [open: tool: ...]
            fail drop/VDD: 2.8874 % (at most 2), 20.2 mV at u_eng0 (89.64, 303.297) [open: tool: ...]
    SIGNOFF OPEN ccs_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` passed on fe-36's run of commit ``04448b1`` (this GDS of the
partition). Every other check passed:

=================================== ============================================
Item                                top-50
=================================== ============================================
Setup, worst corner                 +13.8 ps (top-49: +14.5 ps on the nominal views)
Hold, worst corner                  +8.6 ps
Port register skew at SS            26.6 ps (clk), 41.5 ps (aclk, limit 90.9 ps)
Clock slew at TT                    36.4 ps (``u_regfile.write_word[5]_reg``)
Data slew at SS                     138.5 ps at ``u_eng1/cfg_adapter[87]`` (limit 160 ps)
Power at TT                         288.4 mW, the block
DRC, LVS, equivalence               pass
Gate-level runs, mutants            24 of 24; pass
=================================== ============================================

The drop check reads what it read on top-49 and on every top from top-28
to top-43 (2.82% and 2.89% at ``u_eng0``); its row stays a tool row. The
run wrote its figures to ``runs/signoff.csv``.

5. Budgets
==========

``scripts/derive_budgets.py`` derived the budgets again (commit
``5d3a47d``) on top-50's use table and the room tables of fe-36 and of
the late change's database of run eco-14 (``make port-room`` with the
budgets of commit ``6db3455``, which the flat run had read; eco-14's room
by ``scripts/port_room.tcl`` on its final netlist and SPEF), with the
``cfg_spare`` budgets kept from the file derived on top-43 and eco-10:
109 pins raised, 88 of them ``cfg_adapter`` bits (latest use 524.0 ps
against the plan's 370 ps). Two pins have more use than the least room
and get that room less 1 ps: ``rec_ready`` (291.5 ps; room 283.3 ps in
fe-36, 282.7 ps in eco-14) and ``beat_data[41]`` (644.0 ps; 643.5 and
642.8 ps). On fe-31 and top-43, before the mends, the same two kinds of
pin stood beyond their room (``rec_ready`` and ``beat_data[39]``).

6. The partition's sign-off on those budgets
============================================

``signoff run signoff/fold_engine.toml --record -j 3`` on fe-36 (signoff
1.6d, commit ``5d3a47d``) ended::

    SIGNOFF PASS fold_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +2.2 ps at SS (``rec_ready`` to
``u_accumulator.ring_used[10]_reg/D``, at the budget of 281 ps), hold
+8.3 ps, port register skew 36.1 ps at SS, 28.0 ps at TT and 31.7 ps at
FF, worst slew 279.3 ps, drop 0.71% (VDD) and 0.60% (VSS) and 64.3 mW at
TT, as on its run of commit ``04448b1``. The run wrote its figures to
``runs/signoff.csv``.

The top's own drop check (``make ir-top``, on this run's power report and
top-50's) passes with 1.50% (VSS) and 1.14% (VDD) at the top's cells and
1.38% and 1.02% at the partitions' joins.
