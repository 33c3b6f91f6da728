.. ==========================================================================
.. top-4.rst: top placement around the partition of run fe-3
.. ==========================================================================

==============================================
Run top-4: top placement around partition fe-3
==============================================

The top (RTL commit c835ca1) was placed around the views of run fe-3, with
two flow changes against top-3. Each trace station's data registers and
clock gate are packed into their area after global placement and held
there by a placement region during legalization. They are then fixed and
the region is dropped, because ``improve_placement`` moved them up to
17 um out of it. Without the region, legalization had moved station 1
up to 43 um from the west edge. The report read::

    [INFO FLW-0022] Packed 257 instances into station_one.
    [INFO FLW-0022] Packed 257 instances into station_two.
    [INFO FLW-0050] cells         17700
    [INFO FLW-0050] wns_ps        -404.7
    [INFO FLW-0050] tns_ps        -10162.3
    reg_to_reg      150.3  u_packer.engine[0]_reg/QN -> u_packer.u_queue.write_data[107]_reg/D
    from_sram       346.1  u_packer.u_queue.u_bank0.u_macro/rd_out[111] -> packed_data[111]_reg/D
    into_sram       255.5  u_packer.u_queue.stage_valid_reg/QN -> u_packer.u_queue.u_bank0.u_macro/wd_in[61]
    to_output      -404.7  u_eng2/scan_out[1] -> scan_out[9]
    into_block     -383.8  scan_in[8] -> u_eng2/scan_in[0]

The floorplan check passes every item, station 1 within 3.9 um of the
west edge and station 2 at 58% of the die width. The top's own register
paths meet with 150 ps to spare. Of the 123 failing endpoints, 27 are the
scan paths between the north pins and the partitions (down to -405 ps),
72 are the ready path from ``u_eng1/beat_ready`` into the dispatcher
(down to -80 ps), 23 start at ``rst_n`` before its register stage (down
to -53 ps) and one is a stream register (-81 ps). None is a placement
fault that the flow can remove: the scan routes cross the cell-free
channel, and the other two need registered signals in the RTL.

The following table compares the top runs.

=============================== ========== ========== ==========
Item                            top-3      top-4      Change
=============================== ========== ========== ==========
Setup WNS at SS (ps)            -426.5     -404.7     +21.8
Setup TNS at SS (ns)            -16.9      -10.2      +6.7
Failing endpoints               108        123        +15
Reg-to-reg worst (ps)           +58.3      +150.3     +92.0
Station 1 from the west edge    not held   3.9 um
Station 2 across the die        not held   58%
Cells placed                    17,798     17,700     -98
=============================== ========== ========== ==========

Not run: clock trees, hold repair, routing, IR drop and flat timing
across the levels. The partitions' insides are not part of the top's
timing here.
