.. ==========================================================================
.. fe-1.rst: first placement of the full fold engine
.. ==========================================================================

========================================
Run fe-1: first full partition placement
========================================

The first ``fold_engine`` with all eight SRAMs (RTL of commit 248b6d6, with
the front-end control file as it stood in the checkout) went through every
stage to detailed placement at ``BAND_W`` 64, with four threads.

Synthesis gave 51,797 cells (3,983 of them ABC buffers) and 7,296
registers. The same RTL at ``BAND_W`` 48 gave 48,920 cells, so 16 band
cells cost about 2,900 cells. The placement report read::

    [INFO FLW-0020] Cells 6391.0 um2, SRAMs 9163.1 um2, core side 170.10 um
    [INFO FLW-0011] Clock clk chains (name length): 0 1890 1 1890 2 1891 3 1891
    [INFO FLW-0050] cells         51257
    [INFO FLW-0050] wns_ps        -449.6
    [INFO FLW-0051] reg_to_reg     -449.6  u_front.u_writer.matched[4]_reg/QN -> u_front.release_addr[9]_reg/D
    [INFO FLW-0051] into_sram      -252.6  u_accumulator.head[40]_reg/QN -> u_accumulator.g_bank[1].u_sram.u_macro/addr_in[5]

The worst path has 34 cells and no net above 7 fF, so the miss is logic
depth in the RTL, not placement. The failing endpoints were grouped by
source and sink and handed to the RTL engineers. The front end's write
side (``u_front.u_writer`` into the release and pass-buffer addresses,
down to -450 ps) and the accumulator's address path into its SRAMs
(-253 ps against the 500 ps budget) lead.

The count decided the band width question of the review's finding R13.
With an estimate of 470 clock-tree cells (one per 16 registers), 2,100
shift hold buffers (0.28 per register) and 950 SRAM hold buffers (one per
SRAM input) the partition places at about 54,800 cells at 64 and 51,900
at 48. Both are far above the planned 21,000, so 48 is the nearer value
and the planned size must be corrected, as the plan's section 8 requires.

The following table gives the figures.

==================== ========== ==========
Item                 Synthesis  Placement
==================== ========== ==========
Cells                51,797     51,257
Registers            7,296      7,562
Cell area (um2)      6,309      6,958
Setup WNS at SS (ps) n/a        -449.6
==================== ========== ==========

Not run: clock tree, hold repair, routing and IR drop.
