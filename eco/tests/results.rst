.. ==========================================================================
.. results.rst: testbench runs of the edit-distance limit
.. ==========================================================================

==========================================
Testbench runs of the edit-distance limit
==========================================

1. Changed design
=================

The ten cases of ``eco/tests/cases`` (cases of commit ``b7fa375``) were
run on the changed design, the copy of ``rtl/`` with the patches of
``eco/rtl`` applied by ``make eco-rtl`` (patches of commit ``34f23b6``),
through the testbench copy of ``make eco-tb``. The runs used the sign-off
command's bench group (``signoff run --only design,bench``, signoff 1.6d,
Verilator 5.046) with a design description that differs from
``designs/ccs_top_eco.json`` only in its bench files and runs. Every run
passes. The following table gives the verdicts.

================== ============ ===================================================
Case               Verdict      Figure
================== ============ ===================================================
limit_zero         BENCH PASS   -
limit_some         BENCH PASS   -
shared_window      BENCH PASS   -
limit_equal        BENCH PASS   -
limit_change       BENCH PASS   -
core_reset_limit   BENCH PASS   -
axi_reset_limit    BENCH PASS   -
registers          BENCH PASS   -
workload           BENCH PASS   ``cycles_per_kbase`` 2,021
hazards            BENCH PASS   ``equal_ends_cycles_per_kbase`` 2,096
================== ============ ===================================================

The ten runs took 18.7 s of simulation. The limit of 16 drops 60
segments of ``workload`` and 125 of ``hazards`` and leaves both figures
where the frozen cases put them, with the same stalls of the link::

    ccs_tb: link stalled in 611 of 60615 cycles of the figure's interval, at most 136 in a row
    FIGURE cycles_per_kbase 2021
    ccs_tb: link stalled in 3888 of 85188 cycles of the figure's interval, at most 1137 in a row
    FIGURE equal_ends_cycles_per_kbase 2096

The twelve frozen cases were also run on the changed design with the
frozen testbench. Eleven pass with their frozen figures (2,021, 2,004,
2,021, 2,345 and 2,096). The frozen ``registers`` case fails, as it must,
because it expects ``ENGINE_CFG[31:16]`` to read as zero::

    ERROR [  395.869 ns] READ 0x00c returned 00090720, the model gives 00000720 in the bits ffffffff

Its version in ``eco/tests/cases`` takes its place on the changed design.

2. Frozen design
================

The same ten cases were run on the frozen ``rtl/`` to show that they
separate the two designs. Only ``limit_zero`` passes. Every other case
fails at its first read of ``ENGINE_CFG``, and every case that drops a
segment also fails on the packets of those wells, for example::

    ERROR [ 5432.638 ns] stream: packet tag 105a04e piece 0 differs in 36 records in all

in ``limit_equal``, which is the well at limit 7.

3. Band taking the limit a cycle late
=====================================

The band's diff was changed afterwards, so that the band takes the limit
one cycle after the pass, from a copy of the offer (*Monsaraz-CCS read
folder late change patch*,
section 2). The ten cases were run again on the changed copy with that
diff, through the same bench group and a design description that runs
only them. Every run passes (``bench`` 14 of 14 items, 38 s), with the
same figures: ``cycles_per_kbase`` 2,021 and
``equal_ends_cycles_per_kbase`` 2,096. The twelve frozen cases were not
run again on that copy by themselves; the sign-off configurations of the
changed design run them (all but ``registers``) with the ten cases.

4. Not run
==========

Gate-level runs, line and branch coverage and mutants of the changed
design were not run with these cases, and neither was the ``drain``,
``inserts400`` or ``inserts2000`` traffic with a limit set.
