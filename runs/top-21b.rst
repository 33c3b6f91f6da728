.. ==========================================================================
.. top-21b.rst: top clock trunk on the partition of fe-20
.. ==========================================================================

================================================
Run top-21b: top clock trunk, routed, not final
================================================

Run top-21b took the top of commit ``5cb7457`` with the top clock, pin and
routing files of commit ``7f6cafe`` from placement through detailed
routing, on the routed partition of run fe-20 (frozen RTL ``a9d0d98``),
at eight threads. It was made to judge the top's own clock trunk before
that commit landed.

In run top-20 the tree builder put the partitions, the SRAMs and the
top's registers on one tree, and after the tree the worst path was
``rec_ready[2]`` into ``u_eng2`` at -112.9 ps, with the partition's clock
pin and the top's registers balanced apart. The top now has its own
trunk along the spine, with a tap buffer for each register group (the
root and each clock gate) and taps for the partitions and the SRAMs.
The tree builder works below the taps only, and every branch is delayed
to the latest one, so that the registers of the top and the partitions'
clock pins are balanced. ``aclk`` is balanced to ``clk`` at its crossing
registers.

The following table compares the two runs.

=========================== ========== ==========
Item                        top-20     top-21b
=========================== ========== ==========
Setup WNS after tree (ps)   -112.9     0.0
Hold after tree (ps)        -4.9       0.0
Setup WNS at global route   stopped    0.0
Overflow                    stopped    0
Router violations           not run    0
=========================== ========== ==========

The top's registers arrived within about 30 ps of each other at SS.
Detailed routing took 18.5 minutes at eight threads (peak 11.7 GB) and
ended with no violation. The final stage, GDS and the sign-off run were
not reached, because the machine was replaced while the final stage ran,
and no report of the run was kept beyond the figures above.
