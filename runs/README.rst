.. ==========================================================================
.. README.rst: implementation runs of the read folder
.. ==========================================================================

===============================
Read folder implementation runs
===============================

1. Runs
=======

Runs through placement are made with ``make place-fold_engine`` or
``make place-ccs_top`` at four threads, and routed runs with ``make gds``
or the stage targets at eight, on the RTL commit named. Setup slack is
taken at SS (0.63 V, 100 C) with 5% derates and 27 ps of uncertainty, and
hold at SS and FF with 8 ps. Placed runs use ideal clocks and placement
parasitics, later stages propagated clocks, and routed runs OpenRCX
parasitics. The DRC count is the detailed router's own. SRAM timing rests
on typical-only views, so every slack is an estimate. The following table
lists the runs that decided something, with a record of each.

======= =========== ======= ============ ======== ========= ======== ========= ======= =========== ========
Run     Level       RTL     Stage        WNS (ps) TNS (ns)  Hold(ps) Overflow  DRC     Core (um2)  Cells
======= =========== ======= ============ ======== ========= ======== ========= ======= =========== ========
fe-1    fold_engine 248b6d6 placed       -449.6   -190.2    n/a      not run   not run 28,934      51,257
fe-f1   fold_engine 248b6d6 floorplan    failed   failed    failed   not run   not run 28,934      n/a
fe-2    fold_engine c835ca1 placed       -574.9   -306.4    -12.5    not run   not run 28,751      51,252
fe-3    fold_engine c835ca1 placed       -634.7   -368.0    -12.8    not run   not run 28,751      51,152
top-f1  ccs_top     c835ca1 global place failed   failed    failed   not run   not run 155,288     n/a
top-3   ccs_top     c835ca1 placed       -426.5   -16.9     0.0      not run   not run 155,288     17,798
top-4   ccs_top     c835ca1 placed       -404.7   -10.2     0.0      not run   not run 155,288     17,700
fe-4    fold_engine e3a185f placed       -412.1   -8.7      -14.5    not run   not run 28,204      44,236
top-5   ccs_top     e3a185f placed       -553.8   -7.2      0.0      not run   not run 152,745     19,133
fe-5    fold_engine e3a185f placed       -467.8   -10.9     -14.9    not run   not run 28,204      44,298
top-6   ccs_top     e3a185f placed       -401.2   -8.7      0.0      not run   not run 152,745     18,914
fe-6    fold_engine e3a185f tree         failed   failed    -43.6    not run   not run 28,204      n/a
fe-7    fold_engine e3a185f routed       -27.8    -0.1      0.0      0         0       28,204      50,082
fe-8    fold_engine d6d6b33 routed       -25.1    -0.1      -4.8     0         0       28,386      52,850
fe-9    fold_engine bcea3ab routed       -12.9    -0.1      -3.8     0         0       28,751      50,324
eco-1   fold_engine bcea3ab eco          0.0      0.0       0.0      0         513     28,751      50,372
top-7   ccs_top     bcea3ab tree         -131.7   -1.2      -13.0    not run   not run 155,288     22,807
top-8   ccs_top     bcea3ab routed       -1067.5  -91.6     -11.3    0         0       155,288     26,454
fe-20   fold_engine a9d0d98 routed       -1.5     -0.0      4.5      0         0       28,934      51,293
top-20  ccs_top     a9d0d98 tree         -112.9   -0.3      -4.9     0         not run 156,141     23,210
fe-21   fold_engine 1c5d928 routed       -2.4     -0.0      n/a      0         0       28,934      52,771
top-21b ccs_top     a9d0d98 routed       0.0      0.0       0.0      0         0       156,141     n/a
fe-23   fold_engine 6d7fe2b global route -28.1    -0.1      0.0      0         not run 28,934      56,185
fe-24   fold_engine 6d7fe2b final        0.0      0.0       -17.1    0         0       29,860      58,708
top-24  ccs_top     6d7fe2b final        -19.4    -0.0      0.0      0         0       160,439     19,740
fe-25   fold_engine 4e10b62 global route -12.8    -0.1      -27.0    0         not run 29,860      58,323
top-25  ccs_top     4e10b62 final        0.0      0.0       0.0      0         0       160,439     21,115
fe-26   fold_engine 4e10b62 final        0.0      0.0       -8.6     0         0       29,860      62,217
top-26  ccs_top     4e10b62 final        0.0      0.0       0.0      0         0       160,439     20,779
fe-28   fold_engine acf3b01 final        0.0      0.0       -20.4    0         0       29,860      60,965
fe-29   fold_engine acf3b01 tree         -24.5    -0.1      -26.0    not run   not run 29,860      57,158
fe-28   fold_engine acf3b01 repair       -14.5    -0.0      -5.3     0         0       29,860      60,970
top-28  ccs_top     acf3b01 final        0.0      0.0       0.0      0         0       160,439     21,375
fe-31   fold_engine acf3b01 final        0.0      0.0       0.0      0         0       29,860      60,626
top-32  ccs_top     acf3b01 final        0.0      0.0       0.0      0         0       160,439     21,495
top-31  ccs_top     acf3b01 final        -16.7    -0.0      0.0      0         0       160,439     21,095
top-33  ccs_top     acf3b01 final        0.0      0.0       0.0      0         0       160,439     21,160
top-34  ccs_top     acf3b01 final        -28.2    -0.0      0.0      0         0       160,439     21,309
top-35  ccs_top     acf3b01 final        0.0      0.0       0.0      0         0       160,439     21,284
top-36  ccs_top     acf3b01 final        0.0      0.0       0.0      0         0       160,439     21,300
top-37  ccs_top     acf3b01 final        0.0      0.0       0.0      0         0       160,439     21,298
eco-2   fold_engine acf3b01 ECO repair   +3.5     0.0       -21.0    0         338     29,860      n/a
eco-3   fold_engine acf3b01 ECO final    +3.7     0.0       +5.5     0         0       29,860      60,855
eco-4   fold_engine acf3b01 ECO final    +4.0     0.0       +4.9     0         0       29,860      60,905
eco-4t  ccs_top     acf3b01 ECO route    n/a      n/a       n/a      0         1,226   160,439     n/a
eco-5   ccs_top     acf3b01 ECO final    -120.7   -0.9      +6.3     0         0       160,439     n/a
eco-6   ccs_top     acf3b01 ECO final    +9.9     0.0       +5.8     0         0       160,439     n/a
eco-7   ccs_top     acf3b01 ECO final    +10.0    0.0       +5.8     0         0       160,439     n/a
top-38  ccs_top     acf3b01 final        0.0      0.0       0.0      0         0       160,439     21,192
top-39  ccs_top     acf3b01 final        0.0      0.0       0.0      0         0       160,439     22,286
top-40  ccs_top     acf3b01 final        0.0      0.0       -2.1     0         0       160,439     22,566
top-41  ccs_top     acf3b01 final        0.0      0.0       0.0      0         0       160,439     24,588
top-42  ccs_top     acf3b01 final        0.0      0.0       0.0      0         0       160,439     24,599
eco-8   ccs_top     acf3b01 ECO final    -16.8    -0.0      +9.8     0         0       160,439     n/a
top-43  ccs_top     acf3b01 final        0.0      0.0       0.0      0         0       160,439     22,634
eco-9   ccs_top     acf3b01 ECO final    -4.9     -0.0      +5.9     0         0       160,439     n/a
eco-10  ccs_top     acf3b01 ECO final    +11.1    0.0       +5.9     0         0       160,439     n/a
fe-33   fold_engine acf3b01 global route -53.6    -0.3      n/a      n/a       not run 29,860      n/a
top-44  ccs_top     acf3b01 final        0.0      0.0       0.0      0         0       160,439     22,826
top-45  ccs_top     acf3b01 final        0.0      0.0       0.0      0         0       160,439     22,467
top-46  ccs_top     acf3b01 final        0.0      0.0       0.0      0         0       160,439     22,467
fe-34   fold_engine d7485eb final        0.0      0.0       0.0      0         0       29,860      63,039
top-47  ccs_top     d7485eb final        0.0      0.0       0.0      0         0       160,439     22,401
fe-35   fold_engine d7485eb final        -13.9    -0.0      0.0      0         0       29,860      63,020
fe-36   fold_engine d7485eb final        0.0      0.0       0.0      0         0       29,860      63,046
top-48  ccs_top     d7485eb final        0.0      0.0       0.0      0         0       160,439     22,650
top-49  ccs_top     d7485eb final        0.0      0.0       0.0      0         0       160,439     22,733
eco-11  fold_engine d7485eb eco          -0.1     -0.0      0.0      0         0       29,860      63,348
eco-12  ccs_top     d7485eb eco          0.0      0.0       0.0      0         0       160,439     22,810
top-50  ccs_top     d7485eb final        0.0      0.0       0.0      0         0       160,439     22,656
eco-13  fold_engine d7485eb eco          -0.5     -0.0      +7.5     0         0       29,860      63,349
eco-14  fold_engine d7485eb eco          -0.5     -0.0      +7.5     0         0       29,860      63,349
eco-15  fold_engine d7485eb eco          +1.5     0.0       +7.5     0         0       29,860      63,349
eco-16  ccs_top     d7485eb eco          +13.7    0.0       +8.6     0         0       160,439     22,740
======= =========== ======= ============ ======== ========= ======== ========= ======= =========== ========

Runs fe-4 and top-5 were made twice and gave the same figures, since the
thread count is fixed. Runs fe-22 and top-21 were stopped before any
result, when the machine was replaced, and are not listed. Run top-21b
had no final stage for the same reason, so its cell count is not known.
The final rows of fe-24 and top-24 give the flow's own figures on its
OpenRCX parasitics, and their sign-off runs are given in the records.
Run fe-26 ran its detailed routing and later stages at twelve threads,
after the first attempt at eight was killed for memory. Run top-25 was built on the views of run fe-24 to try the top's closure
floorplan while the partition was built again, so its figures rest on
the previous partition. Run fe-28 was signed off at its final stage and then taken through a
second repair round on its routed database (the row marked repair),
which the flow of commit ``ea6d58e`` runs in place of the first. Run
fe-29 branched from fe-28's placement to try another tree and was
stopped after it. Run top-28 was built on fe-28's views from before the
second round. Run fe-31 (flow of ``1ee170f``) is the partition that
sign-off passes. Run top-32 (flow of ``1ee170f``) was built on fe-28's
views from after its second round and top-31 (flow of ``3395b00``) on
fe-31's; neither had a full sign-off. Run fe-30, the graded delay cells
alone on fe-28's routed database, was stopped in its final routing and
is described in record fe-31. Runs top-33 to top-36 took top-31's
routed database through the repair round of commits ``34fe390``,
``1109cb2``, ``a0f5733`` and ``601ee6a`` in turn; top-31's and top-32's
netlists are broken (record top-31). Run fe-1 used the checkout as it stood, with one front-end file changed
since commit 248b6d6. Later runs read an exported commit. Cell counts
leave out taps and end caps, and the top's count leaves out its four
partitions. The top's core holds the partitions and SRAMs.

Runs top-38 and top-39 tried to hold the slew at the partition inputs,
top-38 in the top's change round on top-37's routed database and top-39
through a slew limit in the partition's timing views (flow of commit
``263bdae`` on the branch ``attempt/views-slew-limit``); neither was
kept. Run top-40 (``c6a1564`` on the same branch) also took the views'
setup at that limit's slew; it was checked on the branch only. Runs
top-41, top-42 and top-43 took top-40's routed database through the
top's change round and the final stages again with the round's hold
margin and repeater rules changed (records top-42 and top-43), and runs
eco-8 to eco-10 took the late change into top-42 and top-43 (records
top-42 and eco-10). Top-43 and eco-10 are the top and its late change of
record from then on, on fe-31 and eco-4, whose timing views were written
again with top-43's views script.
Run fe-32 (branch ``attempt/fe-32-budgets``), the partition built again
from its floorplan with setup budgets derived on top-40 rounded up with
10 ps to spare, read -70.0 ps of setup after its tree and was stopped
with the session in global routing; it has no row.
Run fe-33 (branch ``attempt/fe-33``) built the partition again to
budgets of single pins at the tops' use plus 10 ps and was stopped in
detailed routing (record fe-33). Run top-44 (same branch) moved the
dispatcher's beat stage and each partition's ``rec_ready`` register and
was not kept (record top-44). The stages of fe-31, eco-4, top-43 and
eco-10 were then built again from an empty build folder at eight
threads (eco-10 at seven), and each came out with the figures of its row
and record. Run top-45 (branch ``attempt/top-45``) took top-43's routed
database through the round with the crossing rebalance of top-44 alone,
in a copy of that build folder, and run top-46 the same with the round's
fault fixed (record top-45). The branches of runs fe-32 to top-46 were
not kept. Run fe-34 built the partition again from synthesis on the RTL
with the three mends of the front control, the writer and the emitter
(flow of commit ``3652987``), whose change round was started three times
(record fe-34), and run top-47 the top on its views with the crossing
rebalance in its change round (record top-47). Record layout-acf3b01
keeps the figures of top-43 and eco-10, the layout of record before
fe-34. Runs fe-35 and fe-36 took fe-34's routed database through a new
change round: fe-35's upsized the register tree's root and left the
registers on it early (record fe-35), fe-36's kept the root, and its
final stage swapped 27 cells to SLVT (record fe-36). fe-36 is the
partition of record. Run top-48 built the top on fe-36's views with
top-47's flow and failed sign-off on clock port skew and clock slew
(record top-48); run top-49 took top-48's routed database through the
change round of commit ``c0a3962``, which mends both (record top-49). Runs eco-11 and eco-12 took the late change into
fe-36 and top-49 (record eco-11); eco-11 fails its sign-off on slew and
setup, and eco-12, built on eco-11's views, fails only on ``levels``. Run
top-50 built the top again from the floorplan on fe-36's views, written
anew with the derates that ``write_timing_model`` leaves out (record
top-50); top-50 is the top of record. Runs eco-13 to eco-15 took the
late change into fe-36 with three new rounds, and run eco-16 into
top-50 on eco-15's views (record eco-15).

Release 1.0's ``make signoff`` (record release-1.0) ran on the databases
of fe-31, top-37, eco-4 and eco-6 and built none of them again, so it has
no row of its own. ``excerpts/signoff.txt`` and ``excerpts/flat_timing.txt``
hold its verdicts and flat timing summaries.

2. Records
==========

The following table lists the records.

================== ==================================================================
Record             Subject
================== ==================================================================
fe-1.rst           First full partition placement, cell counts and band width
fe-f1.rst          SRAMs pushed out of the core by track snapping (failed)
fe-2.rst           Partition on a committed snapshot, worst paths by class
fe-3.rst           Partition under the budgets measured on the top
top-f1.rst         Top global placement diverged on placement regions (failed)
top-3.rst          Top placement, partition views without insertion delay, budgets
top-4.rst          Top placement around the partition of fe-3
fe-4.rst           Partition at a later commit, worst paths inside and at the ports
top-5.rst          Top at the same commit, budgets measured a second time
fe-5.rst           Test pins at the partition's clock corner, with top-6 (not kept)
fe-6.rst           First clock tree, hold repair out of buffers (failed)
fe-7.rst           First routed partition, routing time and congestion
fe-8.rst           Routed partition under sign-off, three faults of the flow
fe-9.rst           Routed partition at the RTL's timing changes, hand-off views
top-7.rst          First top trees on routed partitions, run stage by stage
top-8.rst          Top to GDS on the partition of fe-9, hold repair on long nets
eco-1.rst          First ECO round on fe-9: timing met, router markers left
fe-20.rst          Partition of the frozen RTL, routed, with its full sign-off run
top-20.rst         Top of the frozen RTL on the routed partition, to the tree
fe-21.rst          Partition with register names kept, routed, stopped in its ECO round
top-21b.rst        Top clock trunk on the partition of fe-20, routed
fe-23.rst          Partition of the final RTL: synthesis crash, outline, clock gates
fe-24.rst          Partition of the RTL frozen at 6d7fe2b, to GDS, with sign-off run
top-24.rst         Top of the RTL frozen at 6d7fe2b, to GDS, with sign-off run
checks-top-24.rst  Scan shift, flat timing and targets on fe-24 and top-24
fe-25.rst          Partition with port stage registers, stopped at global route
top-25.rst         Top closure floorplan and grid on fe-24's views, to GDS
fe-26.rst          Partition with port registers hung near the mean, with sign-off
top-26.rst         Top with the closure floorplan on fe-26, with sign-off
fe-28.rst          Partition with the mean read on wires, two sign-offs, and fe-29
top-28.rst         Top on fe-28, slew repair on extracted wires, with sign-off
fe-31.rst          Partition with hold budgets from the flat run, SIGNOFF PASS
top-31.rst         Tops on fe-31 and fe-28 with stronger drivers before the reroute
top-33.rst         Tops top-33 to top-37: repeaters on load pins, top-37 OPEN on drop only
eco-2.rst          Late change on fe-31: patch routed, repair step left router markers
eco-3.rst          Late change on fe-31: routed clean without clock NDRs, sign-off FAIL (3 causes)
eco-4.rst          Late change: partition SIGNOFF PASS (eco-4), top's route left 1,226 markers (eco-4t)
eco-5.rst          Top's late change as 16 AO21: routing in new sessions, setup -120.7 ps
eco-6.rst          Top's late change with new cells off partition pins, with sign-off
release-1.0.rst    make signoff of release 1.0 on fe-31, top-37, eco-4 and eco-6
eco-7.rst          Top's late change with two spine repeaters resized, flat SS met
top-38.rst         Partition inputs held to 120 ps in the top's round (not kept)
top-39.rst         Partition views with a 160 ps slew limit on their inputs (not kept)
top-40.rst         Partition views with setup at their slew limit: flat met, hold -2.1 ps
top-42.rst         Runs top-41, top-42 and eco-8: hold margin and lone far loads in the round
top-43.rst         Top of record on the new views: OPEN on drop only, flat SS met, room by pin
eco-10.rst         Runs eco-9 and eco-10: the late change on top-43, five decode cells resized
fe-33.rst          Partition built to the tops' use by pin: -53.6 ps at rec_ready (stopped)
top-44.rst         Beat stage at the centre, rec_ready beside the pins: flat -20.5 ps (not kept)
top-45.rst         Runs top-45 and top-46: crossing rebalance alone on top-43, crossing skew met
layout-acf3b01.rst Last layout of the RTL before the mends: top-43 and eco-10 built again
fe-34.rst          Partition of the mended RTL, repair round started three times
top-47.rst         Top on fe-34: crossing skew met, sign-off drop check passes
fe-35.rst          Change round with the register tree's root upsized
fe-36.rst          Partition with the port register branch mended, flavour swaps
top-48.rst         Top on fe-36: clock port skew and clock slew missed, GDS streamed again
top-49.rst         Top of record on fe-36: early port registers and a far clock leaf mended
eco-11.rst         Late change on fe-36 (eco-11) and top-49 (eco-12): partition sign-off FAIL
top-50.rst         Top of record on fe-36's derated views; budgets derived on it
eco-15.rst         Late change on fe-36 (eco-13 to eco-15) and top-50 (eco-16)
excerpts/          Short report excerpts of the runs named in them
================== ==================================================================

3. Pictures
===========

``fold_engine_place.png`` shows the partition of run fe-4 and
``ccs_top_place.png`` the top of run top-5, drawn by ``flow/lib/picture.tcl``
and ``flow/lib/picture.py`` from the placed databases. SRAMs are green,
partitions blue, logic yellow, registers red, buffers violet and spare
gates cyan. ``fold_engine_route.png`` (run fe-9) and ``ccs_top_route.png``
(run top-8) show the routed GDS on M2 to M7, drawn by
``flow/lib/layout_picture.py``: M2 blue, M3 green, M4 yellow, M5 red,
M6 violet and M7 cyan. The M5 and M6 grids are the supply straps.
``fold_engine_fe-24.png`` and ``ccs_top_top-24.png`` show the final GDS of
runs fe-24 and top-24, drawn by ``scripts/layout_picture.py`` with M8 and
M9 in grey, and so do ``fold_engine_fe-26.png``, ``ccs_top_top-26.png``,
``fold_engine_fe-28.png``, ``ccs_top_top-28.png`` and
``fold_engine_fe-31.png`` for the runs named, and ``ccs_top_top-37.png``
the final GDS of run top-37, ``ccs_top_top-43.png`` that of run
top-43, ``fold_engine_fe-34.png`` and ``ccs_top_top-47.png`` those of
runs fe-34 and top-47, ``fold_engine_fe-36.png`` that of run fe-36 and
``ccs_top_top-49.png`` and ``ccs_top_top-50.png`` those of runs top-49
and top-50.

``fold_engine_fe-31_placed.png`` and ``ccs_top_top-37_placed.png`` show
the placed databases of the runs of record (top-37 keeps the placement of
top-31), drawn by ``make pictures``: every cell in the colour of its unit,
with the units taken from the synthesized netlist by
``scripts/unit_area.py``, SRAMs and partitions as labelled boxes, and the
legend beside. They stand beside the routed pictures of the same runs.
