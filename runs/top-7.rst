.. ==========================================================================
.. top-7.rst: first top clock trees on routed partition views
.. ==========================================================================

=====================================================
Run top-7: first top clock trees on routed partitions
=====================================================

Run top-7 took the top of commits d6d6b33 and bcea3ab through placement,
the clock tree and global routing several times, on the routed views of
runs fe-7 and fe-8. The stages were run one at a time with the flow's
scripts, while the partition was routed again, to find the top's own
faults before its hand-off run. Each row below was tried in order, and
each fix is in the flow.

The scan stages stood in the north-east corner of the east column, 190 um
from both the scan pins and the partitions::

    scan_in_stage[0]_reg/QN -> u_eng0/scan_in[0]    -398.6 ps   (wire buffer 381.5 ps)

They are now packed into a region of the spine at the foot of the
channel. The input and output stages then met their ports across the
channel, where no cell can stand, and placement repair had buffered those
nets where global placement left the port buffers, over the channel, from
where legalization moved them up to 170 um (85,479 um of displacement).
Cells are now legalized before placement repair::

    from_input     -289.5  scan_in[11] -> scan_in_stage[11]_reg/D    before
    from_input      -70.2  scan_in[14] -> scan_in_stage[14]_reg/D    after

The packer SRAMs hung on the nearest leaf, 92 to 102 um away, were
clocked 250 ps after their registers (hold -227 ps at ``wd_in``). Each
SRAM buffer is now fed from the tree level nearest the registers' mean
(731 and 765 ps against 722 ps). The tree builder placed the partitions'
clock pins 100 to 200 ps ahead of the top's registers once their
insertion delay is added, so the partitions' outputs failed hold and
their inputs setup (``rec_ready`` -113 ps). Buffers ahead of each
partition's clock pin now bring the partitions within 12 ps of the top's
mean. Hold repair still needed about 4,000 buffers, because the register
tree along the 400 um spine spreads over 200 ps, and it stopped at a
fifth of the instances (RSZ-0060), so the top's limit is half. Delay cells
ahead of early clock leaves or clock gates, at 75% and 100% of the leaf
spread, did not lower the hold failures (1,141, 1,155 and 1,395 endpoints)
and were dropped. Repair on global routes buffered long wires over the
partitions, where detailed placement then failed (DPL-0036), so the top
leaves long wires to their drivers.

The following table gives the figures after the tree and its repair. The
first trial stopped in hold repair, so its setup slack is taken before
repair.

================================ ========== ========== ==========
Item                             first      stages     blocks
================================ ========== ========== ==========
Setup WNS at SS (ps)             -398.6     -91.1      -131.7
Hold (ps)                        failed     -12.6      -13.0
Hold buffers                     4,500      4,578      4,051
Partition pins to top mean (ps)  -200       -200       +12
================================ ========== ========== ==========

Not run: detailed routing of these trials.
