.. ==========================================================================
.. eco-1.rst: first ECO round on the routed partition of run fe-9
.. ==========================================================================

=================================================
Run eco-1: first ECO round on the partition fe-9
=================================================

Run eco-1 ran ``make eco-fold_engine`` at four threads on the final
database of run fe-9, with ``flow/fold_engine/eco.tcl`` as committed: the
repair of the last setup and hold misses on the extracted parasitics,
then incremental routing. The round read::

    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 48 hold buffers.
    [INFO FLW-0080] ECO changed 52 cells and reroutes 107 nets.
    [ERROR DRT-1231] Pin u_front.u_writer.entry_call\[334\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin u_emitter.next_word\[55\]_reg/SE does not have access point

The first detailed routing stopped on two pins that the round had not
touched, a known fault of the router on routed databases. The round's retry read only the
error's code, not the pins, and gave up. It now takes the pins from the
router's messages, removes the wires of their nets and routes again::

    [WARNING FLW-0081] Rerouting _06517_, whose pin u_front.u_writer.entry_call\[334\]_reg/SI had no access point.
    [WARNING FLW-0081] Rerouting net5416, whose pin u_emitter.next_word\[55\]_reg/SE had no access point.
    [INFO DRT-0199]   Number of violations = 513.
    [INFO DRT-0267] cpu time = 02:53:49, elapsed time = 00:44:41, memory = 19254.06 (MB), peak = 20517.35 (MB)

The second routing met timing and left 513 markers: 508 metal spacing
faults, most of them between the tree's root nets, which carry a
non-default rule, and their neighbours, and 5 shorts. The round then
ended without a fault of its own, so it now fails whenever the router
leaves a marker. The following table compares the two databases.

=========================== ========== ==========
Item                        fe-9       eco-1
=========================== ========== ==========
Setup WNS at SS (ps)        -12.9      0.0
Setup TNS at SS (ns)        -0.06      0.0
Hold (ps)                   -3.8       0.0
Router markers              0          513
Cells                       50,324     50,372
Routing time (min)          37         45 (second try)
=========================== ========== ==========

The ECO database is not used: fe-9 remains the partition of the top.
Open: a round that keeps the clock nets' wires (or routes them first),
and the sign-off command on an ECO database. ``net5416`` is a net of the
buffered ``scan_en`` tree, which the retry routed again whole.
