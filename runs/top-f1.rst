.. ==========================================================================
.. top-f1.rst: global placement of the top diverged on its regions
.. ==========================================================================

==================================================
Run top-f1: top global placement diverged (failed)
==================================================

The first top placement held each trace station in a placement region
(``odb::dbRegion_create`` with a group of the station's clock gate and
data registers). Global placement stopped after 280 iterations::

    [INFO GPL-0014] Region name: station_one.
    [INFO GPL-0015] Region area:                   810.000 um^2
    [INFO GPL-0017] Fixed instances area:         4255.027 um^2
    [INFO GPL-0019] Utilization:                    -2.640 %
          280 |   0.1708 |  6.353980e+05 |  +28.69% |  1.93e-07 |
    [ERROR GPL-0307] RePlAce divergence detected

The placer counted the channel blockages of the whole die (4,255 um2) as
fixed area inside each 810 um2 region, so the regions never had room, and
their overflow stayed at 1.178 while the main region diverged.

The fix keeps the station areas as properties of the database and packs
each station's registers into its area after global placement, before
repair and legalization. The partitions' placement was not affected.

========================= ============ ==================
Item                      Before       After (top-2)
========================= ============ ==================
Station placement         regions      packed after GPL
Global placement          diverged     converged
========================= ============ ==================
