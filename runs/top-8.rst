.. ==========================================================================
.. top-8.rst: top to GDS on the partition of run fe-9
.. ==========================================================================

===============================================
Run top-8: top to GDS on the partition of fe-9
===============================================

Run top-8 took the top of commit bcea3ab from synthesis to GDS with
``make gds``, on the routed views of run fe-9, at eight
threads. It stopped three times at global routing on faults of the flow, each fixed
before the next start: repair on the routed wires resized wire buffers in
the packed station and scan-stage regions where no site was left, and its
own legalization failed (DPL-0036, twice), so the top now keeps the slew
and load repair of its tree stage and removes any buffer that
legalization cannot place.

The tree stage balanced the partitions and ``aclk`` and repaired hold::

    [INFO FLW-0066] u_eng0 clocked with 4 buffers, registers at 744.4 ps against 742.3 ps
    [INFO FLW-0064] aclk balanced to clk with 9 buffers, -21.3 ps apart
    [INFO RSZ-0032] Inserted 3783 hold buffers.
    [INFO FLW-0051] from_input     -101.8  scan_in[11] -> scan_in_stage[11]_reg/D
    [INFO FLW-0051] to_output      -113.5  m_axis_tdata[71]_reg/QN -> scan_out[17]

Global routing left no overflow after 18 extra iterations. Hold repair on
the global routes then added 1,754 more buffers, and some of them landed
at the driver end of the long nets across the channel and over the
partitions. A ``BUFx2`` hold buffer there drives 66 fF of wire, which
costs 694 ps::

    Total          5632847        981445           17.42%             0 /  0 /  0
        1   66.2  497.3  155.5 2339.4 ^ hold20038/Y (BUFx2_ASAP7_75t_R)
        1    0.8   64.9  694.2 3033.6 ^ hold17324/Y (BUFx2_ASAP7_75t_R)
    [INFO FLW-0051] from_input     -612.3  scan_in[18] -> u_regfile.write_data[26]_reg/SI
    [INFO FLW-0050] wns_ps        -1004.0

The cause lies in the top's register tree, which runs the length of the
400 um spine and spreads its leaves over about 200 ps, so that some 1,000
to 1,200 endpoints fail hold after the tree whatever the partitions and
``aclk`` are balanced to. Delay cells ahead of early leaves did not help
(run top-7). The next attempt is a tree of its own for the spine, with
its trunk along the spine and the leaves tapped from it, so that the
spread comes down to the leaf clusters.

The following table follows the top through the stages.

=========================== ========== ========== ========== ==========
Item                        placed     tree       global     routed
=========================== ========== ========== ========== ==========
Setup WNS at SS (ps)        -132.3     -113.5     -1,004.0   -1,067.5
Setup TNS at SS (ns)        -0.14      -1.23      -20.38     -91.62
Hold (ps)                   0.0        0.0        -2.6       -11.3
Overflow                    not run    not run    0          0
DRC markers                 not run    not run    not run    0
Cells                       18,353     22,528     26,454     26,454
SLVT share (%)              0.1        0.5        0.7        0.7
=========================== ========== ========== ========== ==========

Detailed routing at eight threads brought the router's markers from 9,838
after its first pass to 60 after 40 minutes, and to none after 53 (peak
14.9 GB), the last passes running on one thread. The GDS holds the top's
routing, the kit's cells and the partition's GDS in all four orientations
(191 cells, 27 via cells), with the SRAMs as empty cells::

    [INFO DRT-0199]   Number of violations = 9838.
    [INFO DRT-0199]   Number of violations = 60.
    [INFO FLW-0070] Detailed routing left 0 violations.
    [INFO FLW-0051] into_sram      -410.0  u_packer.u_queue.stage_valid_reg/QN -> u_packer.u_queue.u_bank1.u_macro/wd_in[60]
    [INFO FLW-0051] from_input     -353.2  scan_in[9] -> scan_in_stage[9]_reg/D

Cells leave out the four partitions, the SRAMs, taps and fillers.
Placement slack is taken with ideal clocks, the routed slack on OpenRCX
parasitics. The top is timed with the partitions' Liberty views, so paths
inside a partition are left out, and no flat timing of both levels was
run. After this run the top leaves out hold repair on the global routes
too, which has not been run yet.

This run's tree stage descends from a placement made before commit
d676888 changed the placement script. Its 5_place database was rebuilt
with that script afterwards, and the stage keys were written again over
it, so this run cannot be rebuilt from the committed flow as it stands.
Run top-20 is the reference for the top.

Not run: the sign-off command on the top, IR drop, flat timing, and the
skew between ``aclk`` and ``clk`` at the crossing registers themselves.

.. image:: ccs_top_route.png
