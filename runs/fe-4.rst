.. ==========================================================================
.. fe-4.rst: partition placement at commit e3a185f
.. ==========================================================================

===============================================
Run fe-4: partition placement at commit e3a185f
===============================================

The RTL engineers shortened the paths that runs fe-1 to fe-3 reported
(the front end's write side, the pass control and the accumulator's
update). Run fe-4 placed the partition of commit e3a185f with the flow and
budgets of run fe-3. The report read::

    [INFO FLW-0020] Cells 5970.8 um2, SRAMs 9163.1 um2, core side 167.94 um
    [INFO FLW-0050] cells         44236
    [INFO FLW-0050] wns_ps        -412.1
    reg_to_reg      -94.7  u_accumulator.stage2_merge_reg/QN -> u_accumulator.open_data[120]_reg/D
    from_sram       397.6  u_accumulator.g_bank[1].u_sram.u_macro/rd_out[116] -> u_emitter.word[116]_reg/D
    into_sram       -45.5  u_accumulator.head[38]_reg/QN -> u_accumulator.g_bank[0].u_sram.u_macro/wd_in[98]
    from_input     -411.2  scan_in[0] -> u_front.u_beat_queue.entry[59]_reg/SI
    to_output      -412.1  u_walker.shift_bits[66]_reg/QN -> scan_out[3]

Of 266 failing endpoints, 8 are the chain ends under the scan budgets,
which exceed the period. The rest are inside the partition: the
accumulator's merge into its open word (31 endpoints, down to -95 ps),
its head register into the SRAM inputs (167, down to -46 ps, against the
500 ps class budget), the walker's path cell (15, -26 ps) and the band's
pass rows (44, -17 ps). Synthesis gave 43,722 cells (2,929 ABC buffers)
and 7,665 registers, so the chains hold 1,916 and 1,917.

The following table compares fe-3 and fe-4.

=========================== ========== ==========
Item                        fe-3       fe-4
=========================== ========== ==========
RTL                         c835ca1    e3a185f
Cells at synthesis          48,371     43,722
Cells placed                51,152     44,236
Registers                   7,562      7,665
Core side (um)              169.56     167.94
Setup WNS at SS (ps)        -634.7     -412.1
Worst path inside (ps)      -634.7     -94.7
Setup TNS at SS (ns)        -368.0     -8.7
Hold at FF, ideal (ps)      -12.8      -14.5
=========================== ========== ==========

With the estimated 480 clock-tree cells, 2,150 shift hold buffers and 950
SRAM hold buffers, the partition would place at about 47,800 cells.

The partition was placed again with the record and event output budgets
raised after run top-5 (540 and 150 ps). It gave the same figures, since
those outputs have slack.

Not run: clock tree, hold repair, routing and IR drop.
