.. ==========================================================================
.. checks-top-24.rst: own checks on the databases of fe-24 and top-24
.. ==========================================================================

====================================================
Own checks on the final databases of fe-24 and top-24
====================================================

The project's own checks ran on the final databases of runs fe-24 and
top-24 (after the top's repair round), in the same exported copy of
commit ``24d7b34``, with ``make scan-shift-fold_engine targets-fold_engine``
and then ``make scan-shift-ccs_top flat-timing targets-ccs_top``. Flat
timing at FF and the top's targets were run again with ``make -k``
after flat timing at SS failed, because make had stopped there. Each
check was seen to fail on its bad inputs in earlier runs (record
checks-top-8); the bad inputs were not run again on these databases.

1. Scan shift
=============

A pattern of 512 bits was shifted through every chain of each level's
netlist in Verilator, and each chain's length and inversion matched the
stitched chain report.

============ ======== ====================== =========
Level        Chains   Length                 Verdict
============ ======== ====================== =========
fold_engine  4        1,988 to 1,989         pass
ccs_top      19       192 to 1,991           pass
============ ======== ====================== =========

2. Flat timing
==============

Both levels' final netlists were read into OpenSTA with their OpenRCX
parasitics, the partitions by ``read_spef -path``. The following table
compares the flat figures with each level alone.

============================== ============ ============ ============
Item (ps)                      top alone    partition    flat
============================== ============ ============ ============
Setup at SS, worst             -26.3        -13.3        -68.1
Setup at SS, total             -47.5        -32.6        -591.0
Setup at SS, into partitions   +47.9        -            -68.1
Setup at SS, out of partitions +49.2        -            +40.5
Hold at FF, worst              +0.1         -2.5         +0.1
============================== ============ ============ ============

Setup fails flat across the partition's beat inputs::

    place8790/Y (BUFx3_ASAP7_75t_R)   slew 394.9   delay  49.8
    u_eng1/hold12882/A                slew 1032.7  delay 334.1
    u_eng1/hold12882/Y (BUFx2)        slew 48.9    delay 165.9
    -68.1 slack (VIOLATED)

The top drives the 75 fF wire from the spine to the partition's pin with
one ``BUFx3``, and the partition's view, which sees its input ramp only
through its own pin, takes 282 ps less than the flat path. This is the
top's slew miss of record top-24 seen from the other side. Hold passes
flat at FF.

3. Targets
==========

The following table gives the targets that the sign-off command does
not measure.

===================================== ============= ================= ========
Target                                Figure        Limit             Verdict
===================================== ============= ================= ========
Starting utilization, fold_engine     53.9%         54% within 1      pass
SLVT share, fold_engine               0.7%          at most 35%       pass
SLVT share, ccs_top                   2.3%          at most 35%       pass
SLVT share, block                     0.8%          at most 35%       pass
Channels between the partitions       10.82 um      at most 12 um     pass
Skew aclk to clk at SS, TT, FF        17.9, -14.6,  at most 45 ps     pass
                                      -12.3 ps
Trace bus latency                     256 of 257    exactly 2 cycles  fail
===================================== ============= ================= ========

The skew between ``aclk`` and ``clk`` at the 9,172 crossing flop pairs
was -129.9 ps on run top-8 and now passes, since the top delays ``aclk``
to the arrival of ``clk`` at those registers. Every trace bit reaches its
output after exactly two cycles, but the check fails bit 197, whose
second station register also ends scan chain 17::

    Trace bus latency  1 of 257 bits off  exactly 2 cycles  FAIL  trc_in_data[197] reaches scan_out[17] after 2 cycles, trc_out_data[197] after 2 cycles

The check does not leave the scan ports out, so it stays failed and is
listed in ``signoff/pending``.
