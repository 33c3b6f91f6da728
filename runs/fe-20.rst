.. ==========================================================================
.. fe-20.rst: partition of the frozen RTL, routed and signed off
.. ==========================================================================

=========================================================
Run fe-20: partition of the frozen RTL, routed and signed
=========================================================

Run fe-20 took the partition of the frozen RTL (commit ``a9d0d98``) from
synthesis to GDS and timing views with the flow of commit ``55c14b0``, at
eight threads, by ``make gds`` on an exported copy of that commit. The
full sign-off run followed on the result. Its figures are the ones the
specification and the README quote for the partition. The flow has since
changed its clock tree, scan output buffers and routing stages (from
commit ``d134b3e``), so a rebuild from a later commit gives a different
partition, which has not been run.

The stage reports read::

    [INFO FLW-0020] Cells 6375.3 um2, SRAMs 9163.1 um2, core side 170.10 um
    Total          2856863        559958           19.60%             0 /  0 /  0
    [INFO DRT-0267] cpu time = 03:31:59, elapsed time = 00:34:10, memory = 17118.59 (MB), peak = 20548.65 (MB)
    [INFO FLW-0070] Detailed routing left 0 violations.

The following table follows the partition through the stages. Placement
slack is taken with ideal clocks, the others with the built tree, and the
routed figures on OpenRCX parasitics.

=========================== ========== ========== ========== ==========
Item                        placed     tree       global     routed
=========================== ========== ========== ========== ==========
Setup WNS at SS (ps)        -21.7      -17.3      -9.3       -1.5
Setup TNS at SS (ns)        -0.20      -0.07      -0.03      -0.002
Hold (ps)                   -13.9      -51.0      0.0        0.0
Cells                       46,714     50,934     51,293     51,293
SLVT share (%)              0.0        0.2        0.4        0.4
Utilization (%)             55.1       56.7       56.8       56.8
=========================== ========== ========== ========== ==========

Placement holds 7,850 scan flops in four chains of 1,962 and 1,963.
Global routing left no overflow, with M2 and M3 about a third used.
Detailed routing took 34 minutes and ended with no violation.

1. Sign-off
===========

``signoff run signoff/fold_engine.toml`` on the result ended in SIGNOFF
FAIL with 21 checks passed. A second full run, with the unused record
bits and spare pins allowed and with ``--record``, ended with 22 passed
and the misses below, which ``signoff/pending`` lists. The following
table lists what failed in the first run and why.

================= ===============================================================
Check             Result and cause
================= ===============================================================
structure         21 unused record bits and the 16 spare configuration pins were
                  not yet listed as allowed. The second run passes.
rtl               63 registers and 16 traceback write-data inputs unmatched,
                  because synthesis named the band's score registers after
                  the net they drive (``flat_scores``). Equivalence passes.
slack             Setup -1.5 ps at SS on one endpoint
                  (``u_accumulator.open_address[1]`` to a bank address).
clocks            Clock-pin slew 81.5 ps at TT on 15 pins behind one gate,
                  against 60 ps.
electrical        ``scan_out[3:0]`` leave the last scan flop without a buffer.
record            No recorded figures yet. The second run recorded them.
================= ===============================================================

Passed: design, bench (eleven runs), coverage (lines 99.8%, branches
99.7%), mutants (97% of all, 85% of control), gatesim, size, equiv,
crossings, placement, macros, grid, lvs, drc, parasitics, corners, sdc,
constrained, exceptions, routing, power and ir. The project's scan
shift check passes on this database (four chains of 1,962 and 1,963, a
512-bit pattern intact). Hold slack is +4.5 ps at FF and
+20.3 ps at SS. Power at TT on the workload is 62.5 mW, of which 45.8 mW
are the SRAMs' estimates. The static drop is 0.97% on VDD and 0.87% on
VSS against 1%, fed at the via stacks of the top's M9 straps.

ASAP7 has no LVS deck, so lvs traced the GDS's metal to the cells' pins
and extracted no device. The SRAMs have typical views only, so every
path that touches them is an estimate.

.. image:: fold_engine_fe-20.png
