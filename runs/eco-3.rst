.. ==========================================================================
.. eco-3.rst: late change on run fe-31's final partition, repair routed
.. ==========================================================================

=========================================================================
Run eco-3: late change on the partition of run fe-31, repair step routed
=========================================================================

Run eco-3 continues run eco-2 in the same folder: the patch, route and
extraction steps of eco-2 (commit ``46f7859``, whose patch and route code
equals the committed one but for the routing retry, which those steps did
not reach) and the repair, final, views and GDS steps of commit
``de6c773``, at eight threads (``make eco-late-fold_engine``).

1. Repair step, third attempt
=============================

The repair step with the retry of ``b2bc1b0`` (the net on a pin without
access alone) placed 36 hold buffers, routed the 72 touched nets and
stopped again on the same pin::

    [INFO DRT-0199]   Number of violations = 405.
    [INFO DRT-0199]   Number of violations = 341.
    [ERROR DRT-1231] Pin u_emitter.g_lane\[3\].u_lane.first_majority\[0\]_reg/SE does not have access point

A retry that routed every signal net again (61,449) on the kept guides,
as the frozen repair round does, went 16,296, 1,976, 1,374, 367 and then
338 markers for twelve passes: 330 metal spacing at the gated clocks'
nets (``clknet_0_u_front.u_writer.g_entry[1].entry_clock`` and others)
against the rails and the cells' pins, and 8 shorts at the new hold
buffers. The register with the pin lies at (148.6, 81.0) um, and the
markers up to 130 um from any new cell, so the new cells were not their
cause.

2. Diagnosis
============

The patch step's routed database, which its own session had left with no
marker, was read back in a session of its own and given to the router
with nothing changed (probe, three passes at most)::

    [INFO DRT-0199]   Number of violations = 330.

With the non-default rules of the clock tree (174 nets, double spacing)
taken off first, the same probe found none::

    NDR taken off 174 nets
    [INFO DRT-0199]   Number of violations = 0.

So the router of a session that reads a routed database back judges the
clock nets' own wires against their non-default spacing and cannot clear
them; the session that drew them had not reported them. The wires are
those that sign-off's routing and DRC checks passed in run fe-31. The
ECO's router now runs with the rules taken off: the clock wires already
drawn keep their spacing, and only clock nets that the change touches
would be drawn with the default rule (in this repair step none was; the
route step before it ran with the rules on). A round that still stops
on a pin without access, or leaves markers, routes every signal net again.

3. Result
=========

::

    [INFO FLW-0309] Non-default rules taken off 174 nets for the ECO's routing.
    [INFO FLW-0301] Routing round 1: 72 touched nets are routed again.
    [INFO DRT-0199]   Number of violations = 76.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

The repair step took 15 minutes (router peak 23.9 GB), the final, views
and GDS steps 6 minutes. The following table gives the round's figures
(``build/fold_engine/eco/eco.figures``), from the flow's own timing with
both corners in one session.

=============================== =============== ==========================================
Figure                          Value           Note
=============================== =============== ==========================================
``cells_added``                 240             180 by the patch (58 flops, 122 gates),
                                                the rest repair buffers, 36 of them for
                                                hold
``cells_removed``               11              gates of the frozen logic that fed only
                                                the 4 changed endpoints
``cells_moved``                 0               frozen cells locked while new ones were
                                                legalized
``cells_resized``               0
``nets_rerouted``               293             257 in the route step, 72 in the repair
                                                step, counted once
Router markers                  0
Setup, hold before              +6.4 / +7.1 ps  fe-31's final database
Setup, hold after patch routing +3.5 / -21.0 ps extracted
Setup, hold after               +3.7 / +5.5 ps  whole partition, extracted final routes
Setup, hold of the change       +14.8 / +10.3   new registers and changed endpoints
=============================== =============== ==========================================

The partition's LEF written from the ECO's final database equals the
frozen one byte for byte. The 58 new registers are plain ``DFFHQNx1``
flops (the netlist holds 8,021 ``SDFHx1`` and 58 ``DFFHQNx1``), so they are
on no scan chain.

4. Sign-off of the eco-3 partition
==================================

``signoff run signoff/fold_engine_eco.toml`` on the run's folder ended::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 21 runs (at most 12)
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 8 ports meet logic with no buffer or pad between: cfg_spare[10], cfg_spare[11], cfg_spare[12], cfg_spare[13], cfg_spare[14] and 3 more
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row fold_engine_eco:slack: remove the row
    FAIL  equiv        5 of 6 items passed
            fail registers: 1 of 8079 registers' next states differ from the synthesised netlist: u_band.take_limit_reg
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row fold_engine_eco:routing: remove the row
    FAIL  rtl          5 of 6 items passed
            fail registers: 1 of 8274 registers' next states differ from the RTL: u_band.take_limit
    PASS  drc          3 of 3 items passed, 1267 s
    SIGNOFF FAIL fold_engine_eco (not signed off): 22 passed; failed: design, equiv, rtl, routing, slack, electrical, record

Setup (+3.2 ps), hold (+5.5 ps), routing, DRC, LVS, the bench, [frozen]
(pins, pin order, outline, placement with the 11 removed gates) and the
rest passed; ``record`` had no row for the level yet. The causes:

- ``take_limit_reg``: the patch rebuilt its enable as an AND3 of two
  frozen nets and ``_30334_``, which its 256-pattern word had matched
  wrongly (a rare word). Nets are now matched on 16,384 patterns and only
  where the word has at least 256 ones and zeros; the same netlists then
  give ``eco__29881_``, a copied net, in its place, and 170 copied gates
  in all instead of 122.
- ``port_buffers``: the new logic read ``cfg_spare[15:8]`` straight from
  the ports, which the frozen partition leaves unread and unbuffered. An
  input that the change reads now reaches its loads through a buffer.
- ``bench/runs``: the ECO's bench ran 21 runs; it now runs the ten cases
  and two frozen cases.

These need the round again from the patch step (run eco-4).
