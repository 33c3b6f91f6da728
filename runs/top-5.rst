.. ==========================================================================
.. top-5.rst: top placement at commit e3a185f
.. ==========================================================================

==========================================
Run top-5: top placement at commit e3a185f
==========================================

Run top-5 placed the top of commit e3a185f around the partition of run
fe-4. The partition is 1.62 um smaller, so the die shrank to
405.54 x 385.02 um. The report read::

    [INFO FLW-0023] Partition 170.10 um, spine 40.50 um, east column 50.22 um, die 405.54 x 385.02 um
    [INFO FLW-0050] cells         19133
    [INFO FLW-0050] wns_ps        -553.8
    reg_to_reg      -42.7  u_packer.engine[0]_reg/QN -> u_packer.u_queue.write_data[230]_reg/D
    from_input     -336.5  scan_in[0] -> u_eng0/scan_in[0]
    to_output      -553.8  u_eng2/scan_out[0] -> scan_out[8]

The ready path into the dispatcher and the ``rst_n`` path to the
AXI4-Lite read data meet after the RTL changes. Of 35 failing endpoints,
28 are the scan paths between the north pins and the partitions (down to
-554 ps). The others are ``rst_n`` into the load enable of station 2's
clock gate (-78 ps), the packer's engine select into its queue word
(three endpoints, -43 ps), one packed data register (-42 ps) and two
stream registers behind ``rst_n`` (-17 ps). Station 2 stands at 58% of the
die width, about 250 um of wire from the ``rst_n`` pin, part of it in the
cell-free channel.

The port budgets measured on this top stay within 40 ps of those of run
top-3. Two are larger: the record outputs (531 ps against 500) and the
event outputs (144 ps against 120), so the budgets were raised to the
larger of the two measurements.

The following table compares top-4 and top-5.

=============================== ========== ==========
Item                            top-4      top-5
=============================== ========== ==========
RTL                             c835ca1    e3a185f
Setup WNS at SS (ps)            -404.7     -553.8
Worst path outside scan (ps)    -81.3      -77.6
Setup TNS at SS (ns)            -10.2      -7.2
Failing endpoints               123        35
Cells placed                    17,700     19,133
=============================== ========== ==========

Not run: clock trees, hold repair, routing, IR drop and flat timing.
