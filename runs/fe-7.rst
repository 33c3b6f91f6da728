.. ==========================================================================
.. fe-7.rst: partition routed at commit e3a185f
.. ==========================================================================

=============================================
Run fe-7: partition routed at commit e3a185f
=============================================

Run fe-7 took the partition of commit e3a185f from synthesis to GDS and
timing views with the fixes of run fe-6, at eight threads. It was made to
learn the routing time, congestion and DRC count before the RTL's timing
changes land. The tree, routing and final reports read::

    [INFO RSZ-0032] Inserted 2762 hold buffers.
    Total          2761700        513443           18.59%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 13478.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:58:00, elapsed time = 00:33:47, memory = 16771.89 (MB), peak = 19420.59 (MB)
    [INFO FLW-0051] into_sram       -10.3  u_accumulator.head[48]_reg/QN -> u_accumulator.g_bank[3].u_sram.u_macro/wd_in[64]
    [INFO FLW-0051] into_gate       -27.8  beat_valid -> u_front.u_beat_queue.g_entry[3].u_gate.u_icg/ENA

Global routing left no overflow after three extra iterations, with M2 and
M3 about a third used. Detailed routing took 34 minutes and ended with no
violation. Final timing is taken on OpenRCX parasitics at SS for setup
and at SS and FF for hold. The worst path is the ``beat_valid`` input,
whose 620 ps budget leaves too little for the beat queue's clock-gate
enable. The final run stopped twice on faults of its own, which were
fixed before the figures below: no SLVT filler was listed (DPL-0050), and
the names of the SRAM clock nets kept escaped brackets, which the SPEF
reader rejects (STA-1670).

The following table follows the partition through the stages.

=========================== ========== ========== ========== ==========
Item                        placed     tree       global     routed
=========================== ========== ========== ========== ==========
Setup WNS at SS (ps)        -77.5      -28.1      -46.6      -27.8
Setup TNS at SS (ns)        -6.6       -0.29      -0.23      -0.11
Hold (ps)                   -14.9      0.0        0.0        0.0
Cells                       44,112     49,790     50,082     50,082
SLVT share (%)              0.5        1.1        1.9        1.9
=========================== ========== ========== ========== ==========

Placement slack is taken with ideal clocks, the others with the built
tree. Cells leave out taps and fillers.

Not checked: the sign-off decks (DRC and LVS), IR drop and the top with
these views. Run fe-7 was made on commit e3a185f, so its figures are
superseded by the RTL's timing changes.
