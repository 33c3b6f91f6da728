.. ==========================================================================
.. fe-5.rst: test pins at the partition's clock corner, not kept
.. ==========================================================================

============================================================
Run fe-5 and top-6: test pins at the clock corner (not kept)
============================================================

The scan paths between the north pins and the partitions fail at the top
by up to 554 ps in run top-5. Part of their length is the run along the
spine from the foot of the channel to the partition's test pins, which
stood at 0.50 to 0.60 of the pin edge. Run fe-5 moved the ``rst_n``,
``scan_*`` and ``evt_*`` pins to 0.86 to 0.97, next to the clock corner,
which faces the channel in all four orientations, with the record pins
moved west to make room. Run top-6 placed the top around it. RTL and all
other settings were those of runs fe-4 and top-5.

The scan paths gained, but the rest lost about as much::

    fe-5   reg_to_reg     -122.0  u_accumulator.stage2_merge_reg/QN -> u_accumulator.open_data[121]_reg/D
    top-6  from_input     -401.2  scan_in[8] -> u_eng2/scan_in[0]
    top-6  -242.9  rst_n -> u_station1.u_data_gate.u_icg/ENA

The top's worst scan path still crosses three long nets (30, 56 and
36 fF): the input buffer of a north pin cannot stand near the pin,
because only the cell-free channel and the partitions lie below it, so
the buffers land in the spine and drive the channel from there. Moving
the partition pins does not change that. The accumulator path inside the
partition and the ``rst_n`` nets at the top moved by 27 and 165 ps with
placement alone, which is more than the change could be judged by. The
pin order of run fe-4 was therefore kept.

The following table compares the runs.

=============================== ========== ==========
Item                            fe-4/top-5 fe-5/top-6
=============================== ========== ==========
Partition worst inside (ps)     -94.7      -122.0
Partition failing endpoints     266        306
Top WNS, scan (ps)              -553.8     -401.2
Top worst outside scan (ps)     -77.6      -242.9
Top failing endpoints           35         99
=============================== ========== ==========

Not run: clock trees, routing and a second placement of either variant,
so the noise of placement alone was not measured.
