.. ==========================================================================
.. fe-3.rst: partition placement under the budgets from the top
.. ==========================================================================

==============================================
Run fe-3: partition under budgets from the top
==============================================

Run fe-3 placed the partition of run fe-2 (RTL commit c835ca1) again with
two changes. The port budgets of ``constraints/fold_engine.func.sdc`` were
replaced by the top's measured share of each path (run top-3), and each
scan chain now runs north along the west half of its stripe and back south
along the east half, so that both of its ends lie near the pin edge. In
fe-2 each chain ended at the north edge, 170 um from its ``scan_out`` pin.

The report read::

    [INFO FLW-0050] cells         51152
    [INFO FLW-0050] wns_ps        -634.7
    [INFO FLW-0050] tns_ps        -367975.8
    reg_to_reg     -634.7  u_front.u_writer.matched[5]_reg/QN -> u_front.release_addr[2]_reg/D
    into_sram      -381.2  u_accumulator.head[43]_reg/QN -> u_accumulator.g_bank[3].u_sram.u_macro/addr_in[0]
    from_input     -415.4  scan_in[0] -> u_front.u_beat_queue.entry[0][61]_reg/SI
    to_output      -410.9  u_walker.shift_bits[78]_reg/QN -> scan_out[3]

The scan budgets (1,210 ps in and 1,090 ps out) exceed the period, so
the chain ends fail by the top's excess alone, and the timing repair spent
part of its effort on them. The front end's write side lost 60 ps against
fe-2 and the accumulator's SRAM address path 44 ps, with the same RTL.
Those paths are logic depth either way. The scan budgets can only come
within the period once the top's north routes are buffered or a scan
register is added at the top, so the partition keeps the measured values
and the miss is listed against the top.

The following table compares fe-2 and fe-3.

=========================== ========== ==========
Item                        fe-2       fe-3
=========================== ========== ==========
Port budgets                estimates  from top-3
Chain ends                  north      south
Setup WNS at SS (ps)        -574.9     -634.7
Reg-to-reg worst (ps)       -574.9     -634.7
Into SRAM worst (ps)        -337.4     -381.2
Inputs worst (ps)           +102.0     -415.4
Outputs worst (ps)          +210.5     -410.9
Cells placed                51,252     51,152
Hold at FF, ideal (ps)      -12.5      -12.8
=========================== ========== ==========

Not run: clock tree, hold repair, routing and IR drop.
