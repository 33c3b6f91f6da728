.. ==========================================================================
.. checks-top-8.rst: project checks on the routed top of run top-8
.. ==========================================================================

============================================================
Checks top-8: scan shift, flat timing and targets at the top
============================================================

The project's own checks ran for the first time on a routed top: run
top-8 (``9_final`` of ``ccs_top``) on the routed partition of run fe-9.
Both are exploration runs of earlier RTL, so the figures below judge the
checks more than the design. Every file was copied out of the flow's
build folder first and named to ``make checks`` and ``make checks-bad``
explicitly, at four threads.

1. Results
==========

Every check ran to its end. The following table gives the figures after
the fixes of section 2.

=============================== ================ ================ =======
Check                           Figure           Limit            Verdict
=============================== ================ ================ =======
Scan shift, fold_engine         4 chains, 1,958  chain report     pass
Scan shift, ccs_top             19 chains        chain reports    pass
Flat setup at SS                -1,067.5 ps      0 ps             FAIL
Flat hold at FF                 +0.4 ps          0 ps             pass
Starting utilization            53.8%            54% within 1     pass
Channels u_eng0/1 and u_eng2/3  10.82 um         at most 12 um    pass
SLVT share, partition and top   0.3%, 0.7%       at most 35%      pass
SLVT share, block               0.3%             at most 35%      pass
Trace bus latency               2 cycles         exactly 2        pass
Skew aclk to clk at SS          -129.9 ps        at most 45 ps    FAIL
Skew aclk to clk at TT          -87.9 ps         at most 45 ps    FAIL
Skew aclk to clk at FF          -63.9 ps         at most 45 ps    FAIL
=============================== ================ ================ =======

At the top, chains 0 to 15 are 1,960 registers long, the partition's 1,958
plus the input and output stage, and chains 16 to 18 hold 1,496, 1,497
and 192 registers. A 512-bit pattern came out intact on all of them.

Flat setup fails on the same scan path as the top's own run
(``trc_out_data[97]_reg`` to ``trc_out_data[98]_reg/SI``), whose hold
buffers at the driver end of a long net cost about a nanosecond. The
following table compares the three timing views::

    Setup at ss (ps)                  top alone    partition         flat
    worst inside partitions                   -        -12.9        -12.0
    worst into partitions                  45.5            -        -46.6
    worst out of partitions                 2.9            -         -6.4
    Hold at ff (ps)                   top alone    partition         flat
    worst inside partitions                   -         -0.3          3.4
    worst in the top's own logic            1.3            -          1.3
    worst into partitions                  10.0            -          0.4

Paths into the partitions read 92 ps worse for setup and 9.6 ps worse for
hold flat than against the partition's abstract. The worst setup crossing
is ``scan_in_stage[4]_reg`` to a beat queue register's scan input in
``u_eng1``, and the worst hold crossing ``beat_data[6]_reg`` to the beat
queue of ``u_eng0``.

The ``aclk`` tree reaches the register file about 130 ps after the
``clk`` tree reaches the counters at SS (``u_regfile.address_held_reg`` to
``u_counters.count[241]_reg``), over 9,172 pairs of crossing flops. The skew is given
as the capture register's latency less the launch register's. The tree
stage balanced the two clocks' mean arrivals to 21.3 ps, but on the routed
database with extracted parasitics the means lie 137 ps apart (697.2 ps
for ``clk`` and 834.5 ps for ``aclk``).

2. Faults of the checks and their fixes
=======================================

The dry run found the following faults in the checks themselves. Each
fix was run again on the same databases.

================================ ===================================================
Fault                            Fix
================================ ===================================================
Chain report and expected-chain  A line that does not parse stops the check with
lines that did not parse were    ``SCAN SHIFT FAIL``. The report is copied beside the
skipped                          netlists it describes.
Flat port paths counted from the The flat view names the reference register that the
mean clock arrival of every      top view chose. Hold on ``scan_in[16]`` moved from
register, partitions included    -2.7 ps to +1.3 ps, as in the top view.
(674.5 ps against 697.2 at SS)
Skew measured at SS only, and    Measured at SS, TT and FF, each in its own session,
on the worst path into each      over every launch flop in the fan-in of each
capture flop only                capture flop (640 paths, now 9,172 flop pairs).
The partition could not be       ``make checks-fold_engine`` runs its scan shift and
checked without a top            targets alone.
No figure for the partition      The partition netlist is timed alone in a third
alone beside the flat one        session, and each view's worst path is classed as
                                 inside a partition, in the top or crossing.
The partial-SPEF bad input       Its edit named nets by name, which an extracted SPEF
deleted nothing                  maps to indices, so the check failed only on slack.
                                 The edit now removes nets ``*1`` to ``*99``.
================================ ===================================================

New bad inputs cover an unreadable chain report line (``scan_unparsed``), a
missing chain report (``scan_missing``), a SPEF line that does not parse
(``flat_unparsed_spef``), a missing top SPEF (``flat_missing_spef``), a
top SPEF that does not read in the skew check (``targets_unparsed``) and a
missing floorplan database (``targets_missing``). Every bad input of
``make checks-bad`` failed for the reason that it was made for.

The walk of the top's scan segments also accepts hold delay cells
(``HB*``) and clock inverters now. The flow's hold repair places such
cells, and a segment through one would have failed as a wrong route,
although top-8 had none on its scan segments.

3. Not checked
==============

The mean arrival that the SDC takes for port budgets is computed by the
sign-off helper over every register in the session, so the partition view
alone and the top view follow sign-off, and only the flat view is
corrected as above. Scan shift is simulated at zero delay, so it proves
connection and order, not shift timing, which the shift mode of sign-off
covers.
