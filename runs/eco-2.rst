.. ==========================================================================
.. eco-2.rst: late change on run fe-31's final partition
.. ==========================================================================

====================================================
Run eco-2: late change on the partition of run fe-31
====================================================

Run eco-2 ran ``make eco-late-fold_engine`` at six threads on the final
database of run fe-31, with the patch, flow and band diff of commit
``46f7859`` (the band taking the limit a cycle after the pass). It did
not finish: the repair step's router was stopped with markers left, so
the ECO partition has no final database, views or sign-off.

1. First attempt, band taking the limit with the pass
=====================================================

The first attempt, on the band diff before ``46f7859``, passed the patch,
route and extraction steps (route step 53 minutes at four threads). On
the extracted wires of the routed change the whole block read -104.1 ps
of setup (TNS -888 ps, 9 endpoints), all at ``u_band.distance_limit``:
the limit's enable was ``accept_pass``, which hangs on ``pass_valid``
from the front control, and the change's six gates came after the
frozen logic's 1,160 ps to ``_73397_``. Repair, held to the new cells,
left -34.0 ps. The repair step's router also stopped on a pin without
access (DRT-1231, ``u_front.u_control.next_start[8]_reg/SI``), whose
second wording the retry did not read; that was fixed in ``34fe390``, and
the retry then ran until the machine's memory ran out beside a top
sign-off run.

2. Second attempt
=================

=============================== =============== ==========================================
Figure                          Value           Note
=============================== =============== ==========================================
Cells added by the patch        180             11 gates of the old logic removed
Setup, hold before              +6.4 / +7.1 ps  fe-31's final database, one session with
                                                both corners
Setup, hold on global routes    +10.6 / -24.5   after the patch step's first repair
Routed nets, patch step         257             router: 1,250, 700, 19, 0 markers in four
                                                passes, 52 minutes
Setup, hold extracted           +3.5 / -21.0 ps after the patch's routing
Repair                          36 hold buffers no setup endpoint left; hold +5.6 ps on
                                                the global routes
Routed nets, repair step        72, then 5      the first pass stopped on
                                                ``u_emitter.g_lane[3].u_lane.first_majority[0]_reg/SE``
                                                (DRT-1231)
Router markers, second round    338             330 metal spacing, 8 shorts, flat through
                                                64 passes
=============================== =============== ==========================================

The markers lie between the gated clocks' root nets, which carry a
non-default rule (``clknet_0_u_front.u_writer.g_entry[1].entry_clock``
and others), and the VSS and VDD rails. The retry for the pin without
access had routed every net of that register again, its clock net too.
The third round (154 nets) was stopped, to leave memory for the top's
sign-off. The retry now routes only the net on the pin without access;
that has not run.

3. Not run
==========

The ECO partition's final database, views and GDS, its sign-off
(``signoff/fold_engine_eco.toml``), the top's ECO and its sign-off, and
the flat timing of the ECO databases.
