.. ==========================================================================
.. top-24.rst: top of the frozen RTL to GDS, with its sign-off runs
.. ==========================================================================

=============================================================
Run top-24: top of the RTL frozen at 6d7fe2b, with sign-off
=============================================================

Run top-24 took the top of commit ``a9b2d6b`` from synthesis to GDS on
the routed partition of run fe-24, from its LEF and its Liberty view of
each corner, with ``make gds`` at eight threads in the same exported copy.
The final stage first read the routed database. Its figures led to
commit ``24d7b34``, with which the top's final stage reads its own repair
round, and the round and the final stage were then run with that file.
The top's outline follows from the partition's width: a die of
415.26 x 394.74 um with a 40.50 um spine, a 10.80 um channel and a
50.22 um east column.

1. Stages
=========

The top's clock trunk has 10 buffers, 38 register taps, 9 gates, and
taps for the 4 partitions and 2 SRAMs. After two rounds of branch
delays its registers arrive between 601.7 and 629.1 ps at SS, and the
partitions' registers between 584.6 and 594.9 ps against a target of
578.7 ps, with no buffer ahead of their clock pins. The following table
follows the run through the stages. Placement slack is taken with ideal
clocks, the later figures with the built tree.

=========================== ========== ========== ========== ========== ==========
Item                        placed     tree       global     routed     final
=========================== ========== ========== ========== ========== ==========
Setup WNS at SS (ps)        -167.4     -27.2      -59.1      -41.6      -19.4
Setup TNS at SS (ns)        -0.185     -0.027     -0.059     -0.151     -0.040
Hold (ps)                   -5.9       0.0        -21.6      -38.6      0.0
Cells (top's own)           17,793     19,674     19,694     19,694     19,740
SLVT share (%)              2.5        2.3        2.3        2.3        2.3
=========================== ========== ========== ========== ========== ==========

Detailed routing took 19.7 minutes at eight threads (peak 12.0 GB) with
no violation. The repair round changed 54 cells, which met hold and left
one setup endpoint at -12.7 ps, and its full reroute took 31.1 minutes
(13.5 GB) with no violation. The worst paths of the final database::

    from_input      -19.2  trc_in_valid -> u_station1.u_data_gate.u_icg/ENA
    to_output       -19.4  scan_out_stage[5]_reg/QN -> scan_out[5]
    into_block       47.9  core_rst_n_reg/QN -> u_eng0/rst_n
    from_block       49.2  u_eng0/rec_valid -> u_packer.occupancy[8]_reg/D

2. Sign-off
===========

The first full sign-off run, on the configuration of commit ``9cfa0df``,
ended ``SIGNOFF FAIL`` with 19 checks passed. Three of its failures came
from the configuration, which commit ``47f1cce`` corrected: ``clk`` and
``aclk`` were not declared related, so 9,596 synchronous crossings were
unlisted; the partition's twelve tied-low record bits, which have no
arc in its views, reached the packer as untimed inputs; and the top's
constant outputs and ignored address bits were not listed. The second full run, on that configuration with the misses below listed,
ended ``SIGNOFF OPEN`` with 21 checks passed (structure and crossings now
pass), and gatesim, ir, drc, slack, clocks, electrical and levels open.

The other failures are real, and each stands in ``signoff/pending``::

    fail setup/func/SS: -0.012702 ns (at least 0), trc_in_valid to u_station1.u_data_gate.u_icg/ENA; 1 of 7651 endpoints miss
    fail output_setup/func/SS: -0.025854 ns (at least 0), scan_out_stage[5]_reg/QN to scan_out[5]; 3 of 586 endpoints miss
    fail port_skew/func/SS/clk: 0.054755 ns (at most 0.04545), scan_in_stage[2]_reg/CLK at 0.5697, mean 0.5149; 55 of 938 port registers over
    fail slew/func/SS: 197 pins over; worst input174/A 0.9699 ns (at most 0.32)
    fail drop/VSS: 7.0934 % (at most 2), 49.7 mV at u_eng1 (275.424, 302.913)
    fail rule/V6.S.1-2-3: 8685 of 'Min. spacing between V6 : 45nm' at (177.37, 391.51) in ccs_top ...
    fail synth/test=workload: ... Assertion failed in ccs_tb.dut.u_u_eng1.u_band.u_minimum: minimum sampling copy out of step

The slew misses are the top's long nets from the spine to the
partitions' pins and the ports, which stand unbuffered, because the top
repairs no slew after global routing (its legalization found no site on
the wires over the partitions). Flat timing shows their cost (record
checks-top-24). The DRC markers lie along the partitions' north edges,
where the top's grid meets their pins: pdngen's via arrays between M6
and M7 need a cut pitch at the top as in the partition. The static drop
of 7.1% is worst at the node where the analysis feeds each partition's
current, in the middle of ``u_eng1``. The top's own cells reach 3.5% on
VSS, in the row beside ``u_eng0``'s south edge, and 1.7% on VDD, read
from the check's voltage file. The joins from the top's grid down to the
partitions' M6 pins were not examined. Every gate-level
run stops at 0 ns on an assertion inside the partition's RTL, checked
whenever ``rst_n`` is high, because the top's reset register starts high
under random and all-ones start values and the partitions see one edge
before their first reset. The RTL runs and the partition's own
gate-level runs pass. The levels check stays open, because the
partition's run ends OPEN.

The following table gives the other figures of the first run.

============================== ================== =====================
Item                           Figure             Limit
============================== ================== =====================
Hold at FF (func)              +0.3 ps            0 ps
Power at TT, workload          281.4 mW           -
LVS, router                    pass, 0            clean
Lines, branches covered        99.9%, 99.7%       90%
Mutants caught                 28 of 30, 20 of 20 26 of 30, 14 of 20
============================== ================== =====================

.. image:: ccs_top_top-24.png
