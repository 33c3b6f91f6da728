.. ==========================================================================
.. eco-7.rst: top's late change with two spine repeaters resized
.. ==========================================================================

=====================================================================
Run eco-7: late change on the top, with two spine repeaters resized
=====================================================================

Run eco-7 ran ``make eco-late-ccs_top`` at eight threads from a clean ECO
folder on run top-37's final database and eco-4's partition views, with
the flow of run eco-6 and one addition: the patch step gives the frozen
cells listed in ``eco/ccs_top.resize`` a stronger master. The round took
19 minutes. The partition's round was not run again, and its files were
taken unchanged from eco-4.

1. Cause
========

Release 1.0's flat timing at SS missed by 1.0 ps on eco-4 and eco-6,
on the frozen path from ``u_dispatcher.beat_data[59]_reg`` into
``u_eng1``::

    wire15824/Y (BUFx2_ASAP7_75t_L)   16.4 fF  111.9 ps slew    46.6 ps
    wire15823/Y (BUFx2_ASAP7_75t_R)   26.7 fF  221.0 ps slew   174.5 ps
    wire15822/Y (BUFx2_ASAP7_75t_R)   20.2 fF  169.9 ps slew   157.0 ps
    u_eng1/hold14496/Y (BUFx2)         0.5 fF   17.9 ps slew    89.4 ps
    ...
    slack (VIOLATED)                                            -1.0 ps

The two ``BUFx2`` repeaters drive about 114 um of the spine each. Timed
on the partition's views, the top reads +62.6 ps on this path, because
the view's setup value at ``beat_data[59]`` is one number for an ideal
edge, and the slow edge into the partition's first buffer is not charged.
The repairs of the ECO round hold frozen cells, and the top's own timing
sees no miss, so neither acts on the path.

2. Fix
======

``eco/ccs_top.resize`` lists ``wire15823`` and ``wire15822`` with
``BUFx4_ASAP7_75t_R``, which fits the free sites to the right of each, so
the legalizer leaves both in place. A timing run with the two cells
replaced in the flat netlist of eco-6, on eco-6's parasitics, had put the
path at +50.6 ps before the round was run.

3. Results
==========

The following table gives the round's figures (``eco.figures``) and the
checks on its databases against run eco-6.

=============================== ================= =================
Figure                          eco-6             eco-7
=============================== ================= =================
``cells_added``                 137               137
``cells_removed``               64                64
``cells_resized``               0                 2
``cells_moved``                 0                 0
``nets_rerouted``               186               189
Router markers                  0                 0
Flow setup, hold after          +9.9 / +5.8 ps    +10.0 / +5.8 ps
Sign-off setup, hold            +9.5 / +5.5 ps    +9.5 / +5.5 ps
Sign-off verdict                OPEN, drop only   OPEN, drop only
Flat timing at SS, worst slack  -1.0 ps           +5.8 ps
Flat timing at SS, beat_data    669.8 of 620 ps   614.8 of 620 ps
Flat timing at FF               +4.9 ps           +4.9 ps
Own drop check at the joins     1.38% / 1.02%     1.38% / 1.02%
=============================== ================= =================

``signoff run signoff/ccs_top_eco.toml`` in the run's folder gave
``SIGNOFF OPEN ccs_top_eco``: every check passes but the drop check
(2.81% VSS, 2.88% VDD, the tool item), and ``lock`` found no lock there.
``frozen`` passes pins, pin order, outline and placement with the same 64
removed cells under ``except``, since the two resized cells did not move.

The flat check at SS still fails, now only on its second rule: seven
groups of partition ports use more of the period on the final top than
the partition's constraints allow (``cfg_adapter``, ``cfg_spare``,
``rec_last``, ``rec_ready``, ``rec_valid``, ``rst_n``, ``scan_in``), as
they did on eco-6 and on the frozen design. The partition was not closed
again to budgets derived on the final top.

4. Not run
==========

- The frozen top (top-37) keeps its ``BUFx2`` repeaters, and its flat
  timing at SS still misses by 1.8 ps (``flat_timing_ss``).
- No layout picture was drawn, since the round changes two cells and
  three nets beyond eco-6.
- ``make views VIEWS_FROM=eco`` ran in the run's folder and wrote every
  view; both LEF abstracts equal the frozen ones byte for byte. The
  scan shift passes (4 and 19 chains). The partition's sign-off was not
  run again, since its files are eco-4's.
