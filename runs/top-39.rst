.. ==========================================================================
.. top-39.rst: partition views with a slew limit on their data inputs
.. ==========================================================================

==================================================================
Run top-39: partition views with a slew limit on their data inputs
==================================================================

Run top-39 built the top again from global placement at eight threads on
fe-31's views, with the files of commit ``263bdae`` (branch
``attempt/views-slew-limit``, not merged): ``flow/lib/views.tcl`` writes
``max_transition : 160`` into every data input of the partition's timing
views, and the top's placement stages are keyed on those views, so that
``repair_design`` holds the partition inputs from placement on; the
top's change round takes partition inputs over their limit like a cell's
pins. The run took 78 minutes to GDS. It was not kept, for the two misses
in section 2.

1. Cause
========

As in run top-38: the views give each input one setup value for an
ideal edge and set no slew limit, so the top neither saw nor repaired the
slow edges into the partitions (run top-37: 425 of 784 inputs over
150 ps, 15 over 320 ps at SS). ``repair_design`` on run top-37's placed
database with the limit in the views took the inputs over 120 ps from
584 to 4 in a session of its own (run top-38, section 3).

2. Results
==========

=============================== ============ ============
Figure                          top-37       top-39
=============================== ============ ============
Cells                           21,298       22,286
Cell area (um2)                 3,333.4      3,455.7
Partition inputs over 120 ps    472          4
Partition inputs over 160 ps    412          1 (163.0 ps)
Partition inputs over 320 ps    15           0
Flow's final slack (setup/hold) met / met    met / met
Router markers                  0            0
=============================== ============ ============

The partition-input slews are the top's own at SS on the flow's
parasitics. ``signoff run signoff/ccs_top.toml --only electrical``
failed: three pins over their limit at SS, ``_15482_/A`` at 337.4 ps and
``place11012/A`` at 336.5 ps against 320 ps (the channel net ``net8787``,
a ``BUFx12`` driving two loads 7 um apart, 155 um away, which the round
did not repeat since the net has two loads), and ``u_eng1/cfg_adapter[40]``
at 163.0 ps against the view's 160 ps.

The flat timing check at SS with fe-31 failed on three counts: worst
slack -17.0 ps (TNS -139.3 ps) on ``u_packer.rec_ready[2]_reg`` into
``u_eng2/u_accumulator.ring_used[9]_reg``, where the top on the views
reads +21.8 ps; six groups of partition pins over the budgets then tried
(``scan_in`` 651.7 ps, ``cfg_adapter`` 525.9 ps, ``cfg_adapter_len``
494.9 ps, ``cfg_adapter_limit`` 432.4 ps, ``rec_ready`` 364.1 ps,
``beat_data`` 683.7 ps); and the two channel pins above.

3. Reading
==========

The limit cures the slew at the partition inputs, but the buffers that
repair adds for it lengthen the paths into the partitions, and the view
still charges an ideal edge: 120 ps at an input costs about 40 ps inside
(0.34 ps a ps of slew), which the top on the views does not see, so
repair leaves the paths into the partitions with too little margin. The
view should give each input's setup at the slew that its limit allows,
and hold at an ideal edge; a session of ``views.tcl`` with
``set_input_transition -max 160`` and ``-min 0`` moved the setup value of
``beat_data[59]`` from -160.4 ps to -119.9 ps and left hold unchanged.
Run top-40 built the top on such views, with one repeater for a knot of
loads at the end of a long wire (the channel net above).
