.. ==========================================================================
.. fe-9.rst: partition routed at commit bcea3ab, the hand-off database
.. ==========================================================================

=============================================
Run fe-9: partition routed at commit bcea3ab
=============================================

Run fe-9 took the partition of commit bcea3ab, which carries the RTL's
timing changes to the front end, walker, band and accumulator, through
the whole flow at eight threads, with the fixes of run fe-8. Its
database, GDS and views are the ones that the top of run top-8 is built
on. The reports read::

    [INFO FLW-0062] u_accumulator.g_bank\[2\].u_sram.u_macro clocked from clknet_0_clk_regs at 346.6 ps, registers' mean 378.2 ps
    [INFO DRT-0267] cpu time = 03:57:53, elapsed time = 00:36:58, memory = 17543.84 (MB), peak = 20234.43 (MB)
    [INFO FLW-0070] Detailed routing left 0 violations.
    into_sram       -12.9  u_accumulator.stage3_merge_reg/QN -> u_accumulator.g_bank[1].u_sram.u_macro/addr_in[0]

With the SRAM clocks fed from the tree level nearest the registers' mean,
the eight SRAMs are clocked 346 to 383 ps against a mean of 378 ps. The
sign-off command's timing and layout groups then gave::

    PASS  parasitics   3 of 3 items passed, 781 s
    FAIL  electrical   10 of 13 items passed, 781 s
            fail slew/func/SS: 32 pins over; worst _48068_/B 0.3461 ns (at most 0.32), _47432_/B 0.346 ns (at most 0.32)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  slack        33 of 36 items passed, 782 s
            fail setup/func/SS: -0.012919 ns (at least 0), u_accumulator.stage3_merge_reg/QN to u_accumulator.g_bank[1].u_sram.u_macro/addr_in[0]; 11 of 16627 endpoints miss, by 0.06139 ns in all
            fail hold/func/FF: -0.000294 ns (at least 0), beat_valid to evt_calls[1]_reg/D; 1 of 16627 endpoints miss, by 0.000294 ns in all
    PASS  routing      6 of 6 items passed, 868 s

The scan_en slew and the SRAM clock names of run fe-8 are gone. The
scan outputs still lack their buffers: the RTL ties them low, so
``buffer_ports`` gives them none, and the chains were then joined to the
ports directly. Stitching now adds a buffer beside any such port and
removes the tie cell. The 32 slew misses exceed 320 ps by up to 8% after
extraction, so repair on the routed wires now keeps 10% of margin. Both
fixes were made after this run and were checked only through global
routing (run fe-10).

The following table follows the partition through the stages.

=========================== ========== ========== ========== ==========
Item                        placed     tree       global     routed
=========================== ========== ========== ========== ==========
Setup WNS at SS (ps)        -0.3       -14.4      -4.8       -12.9
Setup TNS at SS (ns)        -0.00      -0.02      -0.01      -0.06
Hold (ps)                   -13.9      -47.2      -12.6      -3.8
Overflow                    not run    not run    0          0
DRC markers                 not run    not run    not run    0
Cells                       45,819     49,950     50,324     50,324
SLVT share (%)              0.0        0.1        0.3        0.3
=========================== ========== ========== ========== ==========

Hold is the flow's own figure at SS and FF, without its repair margin.
The command found hold 0.3 ps short at FF on one endpoint, where the flow
read 3.8 ps on another.

Not run: the sign-off decks (DRC and LVS), IR drop, the function,
logic and project groups of the sign-off command. The stage keys of this
run were written again after two settings were added that do not act on
a block without hardened blocks inside it.
