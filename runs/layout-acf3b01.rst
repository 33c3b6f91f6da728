.. ==========================================================================
.. layout-acf3b01.rst: last layout of the RTL before the partition's mends
.. ==========================================================================

==========================================================================
Layout of record before the partition's mends: top-43 and eco-10
==========================================================================

From release 1.0 until the three mends of the partition's RTL (commits
``34ac774``, ``2db2b7d`` and ``ee199c8``), the databases of record were
built from the RTL of commit ``acf3b01``: the partition fe-31 with its
late change eco-4, and the top top-43 (on fe-31's views) with its late
change eco-10. Release 1.0 itself was made on top-37 and eco-6 (record
release-1.0). This record keeps the figures of that layout, which the
README gave while it was the layout of record.

1. Build
========

The figures come from a build folder that started empty, on commit
``19adfc5``. ``make gds`` built both levels at eight threads,
``make eco-late-fold_engine`` the partition's late change at eight and
``make eco-late-ccs_top`` the top's at seven. The databases came out with
the stage figures of records fe-31, eco-4, top-43 and eco-10. The sign-off
runs and own checks were run one by one (``signoff run ... --record``,
``make -k checks``, ``make checks-eco``, ``make port-room``), with the
partition's budgets of single pins (``constraints/fold_engine.budgets.sdc``,
derived on top-43 and eco-10 by ``scripts/derive_budgets.py``). The late
change's round on top-43 resized the five cells named in
``eco/ccs_top.resize``, whose names belong to top-43.

2. Results
==========

The following table gives the sign-off verdicts (signoff 1.6d) and the
own checks.

=========================== ========================================== ==========================================
Check                       fe-31 and top-43                           eco-4 and eco-10
=========================== ========================================== ==========================================
Sign-off, partition         ``SIGNOFF PASS fold_engine``, 28 pass;     ``SIGNOFF PASS fold_engine_eco``, 29 pass;
                            setup +3.3 ps (+6.1 ps without the         setup +1.1 ps (+4.0 ps without), hold
                            budgets file), hold +7.1 ps                +4.9 ps
Sign-off, top               ``SIGNOFF OPEN ccs_top``, 28 pass, open:   ``SIGNOFF OPEN ccs_top_eco``, 29 pass,
                            ``ir`` (2.82% VSS, 2.88% VDD); setup       open: ``ir`` (2.81%, 2.88%); setup
                            +9.3 ps, hold +5.8 ps                      +9.4 ps, hold +5.9 ps
Flat timing at SS           fail on two pins: slack +7.5 ps, no pin    fail on two pins: slack +4.5 ps,
                            over its slew limit, ``rec_ready`` 338.6   ``rec_ready`` 340.9 of 294 ps,
                            of 294 ps, ``beat_data[39]`` 635.4 of      ``beat_data[39]`` 633.6 of 624 ps
                            624 ps
Flat timing at FF           pass, +0.4 ps, every hold budget held      pass, +0.5 ps
Scan shift                  pass, 4 and 19 chains                      pass, 4 and 19 chains
Top's own drop check        pass, 1.38% VSS, 1.02% VDD at the joins,   pass, the same figures
                            1.54% at the top's cells
Targets                     fail: crossing skew -53.9 ps at SS,        not run (the late change moves no
                            -45.5 ps at TT against 45 ps; the others   cell)
                            pass
=========================== ========================================== ==========================================

Both flat-timing pins are captured on the partition's port register
branch, whose long wire does not scale with the corner (60 ps before the
mean at SS for ``rec_ready``'s register, about 55 ps after it at FF), so
the beat inputs carry hold buffers that cost three times as much at SS.
The crossing skew miss comes from the tree step, which pads ``aclk``'s
root on placement estimates: on the extracted wires its 46 crossing
registers stood 45.3 ps after ``clk``'s 617 at SS. Runs top-44 to top-46
took pads off that root in the top's change round (records top-44 and
top-45), and run top-46 met the limit at every corner (-34.6 ps at SS) on
top-43's routed database. The branches of those runs were not kept.

``make views`` and ``make views VIEWS_FROM=eco`` wrote the hand-off views
of top-43 and eco-10 (the late change's LEF abstract equal to the frozen
one byte for byte), and ``make pin-order`` gave top-43's pin order equal
to top-37's apart from the run's name. The picture
``ccs_top_top-43.png`` shows the routed top.
