.. ==========================================================================
.. fe-2.rst: partition placement on a committed RTL snapshot
.. ==========================================================================

===============================================
Run fe-2: partition placement at commit c835ca1
===============================================

From this run on the flow reads an exported commit (``make rtl-snapshot``,
``RTL_ROOT=build/rtl/c835ca1``) instead of the checkout, where files were
changing under the run. The partition ran every stage to detailed
placement at ``BAND_W`` 64 with four threads, and a second run with the
same inputs gave the same database byte for byte.

Synthesis gave 48,371 cells (3,509 ABC buffers) and 7,562 registers.
The placement report read::

    [INFO FLW-0020] Cells 6297.6 um2, SRAMs 9163.1 um2, core side 169.56 um
    [INFO FLW-0011] Clock clk chains (name length): 0 1890 1 1890 2 1891 3 1891
    [INFO FLW-0050] cells         51252
    [INFO FLW-0050] wns_ps        -574.9
    [INFO FLW-0050] hold_ps       -12.5
    reg_to_reg     -574.9  u_front.u_writer.matched[3]_reg/QN -> u_front.release_addr[5]_reg/D
    from_sram       420.3  u_accumulator.g_bank[0].u_sram.u_macro/rd_out[124] -> u_emitter.word[124]_reg/D
    into_sram      -337.4  u_accumulator.head[36]_reg/QN -> u_accumulator.g_bank[0].u_sram.u_macro/addr_in[0]
    from_input      102.0  rec_ready -> u_emitter.records_done[11]_reg/D
    to_output       210.5  u_band.flat_scores[470]_reg/QN -> scan_out[0]

The worst paths are still logic depth in the front end's write side and
in the accumulator's address path, as in run fe-1, and grew with the RTL
changes between the two commits. Placement is not the cause: the
floorplan check passes (utilization 53.8% at the floorplan, SRAM gaps
23.0 um or closed, pins on the south edge, chains of at most 1,891). The
hold figure is taken with ideal clocks at the FF corner and comes from
the SRAMs' hold requirement, which hold repair after the clock tree
meets.

The following table compares the two partition runs.

======================== ========== ==========
Item                     fe-1       fe-2
======================== ========== ==========
Cells at synthesis       51,797     48,371
Cells placed             51,257     51,252
Registers                7,296      7,562
Core side (um)           170.10     169.56
Setup WNS at SS (ps)     -449.6     -574.9
Setup TNS at SS (ns)     -190.2     -306.4
======================== ========== ==========

Not run: clock tree, hold repair, routing and IR drop.
