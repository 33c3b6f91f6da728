.. ==========================================================================
.. top-40.rst: partition views with setup taken at their slew limit
.. ==========================================================================

=================================================================
Run top-40: partition views with setup taken at their slew limit
=================================================================

Run top-40 built the top again from global placement at eight threads on
fe-31's routed database, with the files of commit ``c6a1564`` (branch
``attempt/views-slew-limit``, not merged), which adds two things to run
top-39's flow:

- ``flow/lib/views.tcl`` takes each data input's setup value at the
  160 ps slew that the view's limit allows (``set_input_transition -max
  160``) and its hold value at an ideal edge (``-min 0``); for
  ``beat_data[59]`` at SS the setup value moves from -160.4 ps to
  -119.9 ps and hold stays at 192.0 ps.
- The top's change round gives one repeater to a net whose loads lie
  within 20 um of each other and 100 um or more from its driver, from
  240 ps (run top-39's channel net ``net8787``). The round added 2 such
  repeaters.

The run took 72 minutes to GDS. It is not the top of record, and its
checks below were run on the branch's build folder only.

1. Results
==========

=============================== ============ ============ ============
Figure                          top-37       top-39       top-40
=============================== ============ ============ ============
Cells                           21,298       22,286       22,566
Cell area (um2)                 3,333.4      3,455.7      3,480.1
Flow's final setup / hold       met / met    met / met    met / -2.1 ps
Router markers                  0            0            0
Sign-off ``electrical``         pass         3 pins over  pass
Sign-off ``slack``              pass         not run      hold -2.1 ps
Flat timing at SS, slack        -1.8 ps      -17.0 ps     +7.1 ps
Flat timing at SS, pins over    15           2            0
their slew limit
=============================== ============ ============ ============

The sign-off figures of top-40 come from ``signoff run
signoff/ccs_top.toml --only electrical,slack``: every slew, capacitance
and fanout item passes at every corner and mode, setup passes, and hold
at FF misses by 2.1 ps on 2 of 7,650 endpoints
(``u_counters.count[516]_reg`` to ``u_regfile.s_axil_rdata[4]_reg``, the
top's own register read path), in both modes.

The flat timing check at SS with fe-31 passes on slack (+7.1 ps, worst
``u_packer.rec_ready[0]_reg`` into ``u_eng0``) and on slew (no pin over
its limit), and fails on port budgets. The top's use of the partition
pins at SS (``budgets_ss.txt``) against the partition's flow SDC:

===================== ====== ============ ==========
Ports                 Dir    Budget (ps)  Used (ps)
===================== ====== ============ ==========
``beat_data``         in     620          670.3
``beat_valid``        in     620          616.4
``rec_ready``         in     280          340.2
``rec_valid``         out    540          514.6
``rec_last``          out    540          554.8
``rec_data``          out    540          541.6
``cfg_adapter``       in     370          570.7
``cfg_adapter_len``   in     370          492.5
``cfg_adapter_limit`` in     370          546.1
``evt_well``          out    150          162.1
``rst_n``             in     550          569.8
``scan_in``           in     300          485.3
===================== ====== ============ ==========

2. Reading
==========

With the views' setup taken at the limit's slew, the top's repair keeps
the paths into the partitions with the margin that the slow edge needs,
and flat timing and the slew rule pass. Two things remain before such a
top can replace top-37. The hold miss of 2.1 ps on the top's own read
path is left by the round's reroute. And the partition alone cannot be
held to budgets derived on this top.

This record first gave fe-31 +39.5 ps of setup slack on ``beat_data`` at
its 620 ps budget and +72.0 ps on ``rec_ready`` at 280 ps. Those figures
do not agree with sign-off's own report of fe-31 (``setup.rpt`` at SS:
``beat_data[14]`` to ``u_front.u_beat_queue.stage_data[14]_reg`` at
+6.2 ps), and how they were taken is not recorded, so they are
withdrawn. Record top-42 gives each partition pin's room, measured on
fe-31 alone with the flow's SDC, against the top's use.
