.. ==========================================================================
.. fe-f1.rst: SRAMs pushed out of the partition core
.. ==========================================================================

================================================
Run fe-f1: SRAMs pushed out of the core (failed)
================================================

The first global placement of the full partition stopped in the flow's
own macro check::

    [ERROR FLW-0032] Macro u_accumulator.g_bank\[0\].u_sram.u_macro lies outside the core.

The north row of SRAMs is placed flush with the core edge, and
``place_macro`` moves each SRAM so that its M4 pins sit on routing tracks.
With a core side of 170.10 um the snap raised the row by 0.036 um, past
the core. Placing such an SRAM a second time with ``place_macro`` failed
in its turn, first on the lock that the first call leaves
(``ODB-0359``), then on an overlap with itself (``MPL-0041`` at the top).

The fix lowers an SRAM that ends above the core by whole M4 tracks
(0.048 um) with ``setLocation``, which keeps the pins on their tracks. The
row then ends 0.036 um or less below the core edge, which the floorplan
check counts as flush. Runs fe-2 and top-2 used it.

========================== =========== ===========
Item                       Before      After
========================== =========== ===========
Core side (um)             170.10      169.56
North row top edge (um)    171.216     170.640
Core top edge (um)         171.180     170.640
Flow stage reached         floorplan   placement
========================== =========== ===========
