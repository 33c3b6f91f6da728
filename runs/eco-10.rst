.. ==========================================================================
.. eco-10.rst: the top's late change on top-43
.. ==========================================================================

==============================================================
Runs eco-9 and eco-10: the top's late change on run top-43
==============================================================

Both runs ran ``make eco-late-ccs_top`` at seven threads on run top-43's
final database and on eco-4's partition, whose timing views were written
again with the views script of top-43's flow (setup at the 160 ps slew
limit; the partition's database, netlist, LEF and GDS are eco-4's). The
patch is eco-7's: the 16 limit registers, one ``AO21`` ahead of each upper
read data register of the register file, and the 64 tie cells of the
partitions' ``cfg_spare`` pins removed. Run eco-8, the same round on
top-42, is described in record top-42.

1. Run eco-9: the round alone
=============================

The round left setup at -4.9 ps (TNS -5.2 ps) at SS on the register
file's read data (worst ``u_regfile.s_axil_rdata[19]_reg``), after its
repair had taken the patched -12.4 ps to -3.7 ps and could change no
frozen cell. The paths run from ``s_axil_araddr`` (730 ps budget)
through the address decode and the read multiplexer, whose tails carry
top-43's hold buffers for the counters' crossings into ``aclk``, to the
new ``AO21``. Five frozen decode cells drove their loads slowly:

================ =========== ======== ============ ===============
Cell             Master      Loads    Delay at SS  Free sites right
================ =========== ======== ============ ===============
``place8674``    BUFx2       22       124 ps       432 nm
``_15577_``      OR3x1       12       84 ps        108 nm
``place9679``    BUFx3       22       88 ps        1,728 nm
``_15545_``      OR3x1       10       100 ps       1,296 nm
``place10739``   BUFx2       1 (long) 90 ps        5,346 nm
================ =========== ======== ============ ===============

2. Run eco-10: five frozen cells resized
========================================

``eco/ccs_top.resize`` gives them ``BUFx4f``, ``OR3x2``, ``BUFx4f``,
``OR3x2`` and ``BUFx4``, each of which fits the free sites to its right,
so none moves. On eco-9's database and parasitics these masters left
every read data register 30 ps or more of setup at SS and 12 ps or more
of hold at FF, before the round was run again.

=============================== ================= ================= =================
Figure                          eco-7 (top-37)    eco-9 (top-43)    eco-10 (top-43)
=============================== ================= ================= =================
``cells_added``                 137               149               149
``cells_removed``               64                64                64
``cells_resized``               2                 0                 5
``cells_moved``                 0                 0                 0
``nets_rerouted``               189               198               208
Router markers                  0                 0                 0
Flow setup, hold after          +10.0 / +5.8 ps   -4.9 / +5.9 ps    +11.1 / +5.9 ps
=============================== ================= ================= =================

Sign-off and the own checks on eco-4 and eco-10 are given in section 3.

3. Checks
=========

``signoff run signoff/ccs_top_eco.toml --record`` on eco-10 gave
``SIGNOFF OPEN ccs_top_eco``: 29 checks pass, among them ``frozen``
(pins, pin order, outline and placement against top-43, with the 64
removed tie cells under ``except`` and the five resized cells in their
places), slack, electrical, LVS, DRC and the gate-level runs, and only
the drop check fails (2.8097% VSS, 2.8773% VDD, the tool row). The run
renewed the late change's rows of ``runs/signoff.csv``.

``make scan-shift flat-timing`` and ``make ir-top`` with the late
change's files (the targets of ``make checks-eco``):

- Scan shift passes (4 and 19 chains).
- Flat timing at SS on eco-4 and eco-10: worst slack +4.5 ps
  (``u_packer.rec_ready[0]_reg`` into ``u_eng0``), no pin over its slew
  limit; it fails on ten groups of partition pins over the partition's
  budgets (``beat_data`` 661.1 of 620 ps, ``cfg_adapter`` 562.6 of 370,
  ``cfg_spare`` 473.2 of 370, ``rec_ready`` 340.9 of 280 and six more),
  for the cause given in record top-43. ``make port-room`` with the
  late change's files finds room in eco-4 for 319 of its 321 used pins;
  ``rec_ready`` is 46.6 ps short and ``beat_data[39]`` 9.3 ps.
- Flat timing at FF passes: +0.5 ps, every hold budget held.
- The own drop check passes: 1.38% VSS and 1.02% VDD at the partitions'
  joins, 1.54% VSS and 1.17% VDD at the top's own cells.

4. Not run
==========

- The partition's late change (eco-4) was not built again; only its
  timing views were written again.
- No layout picture was drawn, since the round changes 149 cells and
  208 nets of top-43.
