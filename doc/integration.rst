.. ==========================================================================
.. integration.rst: chip integration notes for the read folder
.. ==========================================================================

===========================================
Monsaraz-CCS read folder integration notes
===========================================

1. Design
=========

``ccs_top`` is the circular-consensus read folder, placed once on the
chip. It is built in ASAP7 and contains four instances of the hardened
partition ``fold_engine`` and 34 SRAMs. Reads enter on the west edge,
consensus records leave on the east edge for the DMA, and the chip's
sensor-trace bus crosses the block from west to east through two register
stations that the block owns. The ports and registers are described in
*Monsaraz-CCS read folder interfaces*, and the function in *Monsaraz-CCS
circular-consensus read folder*.

The following table gives the main physical figures, from the final
databases of runs fe-31 (partition) and top-37 (top).

=========================== ========================== ==================
Item                        Value                      Source
=========================== ========================== ==================
Outline                     415.26 x 394.74 um         locked limit
Logic cells at all levels   208,123                    top-37 sign-off
Logic cells, partition      49,187 (60,626 instances   fe-31, top-37
                            in the flow's own count)   sign-off
Logic cells, top's own      11,375                     top-37 sign-off
SRAMs                       34                         fixed
Partition outline           174.96 x 174.96 um         locked limit
Signal layers, top          M1 to M7                   fixed
Signal layers, partition    M1 to M6                   fixed
Power layers, top           M7 over the partitions,    fixed
                            M8 and M9 over the die
=========================== ========================== ==================

The requirements estimate about 95,000 cells as placed; the corrected
planned size and its reasons are in *Monsaraz-CCS circular-consensus read
folder*, section 1.2.1. The outline is fixed at RTL freeze and stays
through the late change.

2. Pins by edge
===============

The following table gives the signal pins on each edge.

======== ======================== ============================================ =====
Edge     Interface                Ports                                        Pins
======== ======================== ============================================ =====
west     Ingress                  ``in_valid``, ``in_ready``, ``in_data``      66
west     Trace in                 ``trc_in_valid``, ``trc_in_data``            257
east     Stream out               ``m_axis_*``                                 291
east     Trace out                ``trc_out_valid``, ``trc_out_data``          257
north    Clocks and resets        ``clk``, ``aclk``, ``rst_n``,                4
                                  ``s_axil_aresetn``
north    AXI4-Lite                ``s_axil_*``                                 106
north    Scan                     ``scan_en``, ``scan_in``, ``scan_out``       39
======== ======================== ============================================ =====

The west edge carries 323 pins, the east edge 548 and the north edge 149,
1,020 in all. The south edge has no signal pins. The 149 north pins lie
over the north end of the channel between the two partition columns, on
M5 and M7, so that their first buffers stand at the channel's top and
the ``clk`` pin reaches the four partition clock pins near the die
centre. The order, layer and offset of every pin of both levels are
given in *ccs_top pin order* and *fold_engine pin order*, which are
written from the final databases of runs top-37 and fe-31 (section 8).
The late change keeps both pin orders.

3. Clocks
=========

The following table gives the clocks. Both enter on the north edge.

======= =========== ===================================================
Clock   Period (ns) Notes
======= =========== ===================================================
clk     0.909       Core, 1.1 GHz
aclk    1.818       AXI4-Lite, edge-aligned with ``clk`` at the pins
======= =========== ===================================================

Setup is timed with 27 ps of uncertainty at SS (0.63 V, 100 C) with 5% OCV,
and hold with 8 ps at SS and FF. Paths between ``clk`` and ``aclk`` are
timed as synchronous paths, and the ``aclk`` tree is balanced to the
``clk`` tree at the crossing registers. The block therefore takes the two
clocks as aligned at its pins, and any skew between them there must come
out of the chip's clock budget. In scan shift (mode ``shift``) both clocks
run at 10 ns. No input is asynchronous.

4. Resets
=========

``rst_n`` and ``s_axil_aresetn`` are active low and synchronous, so they
must come from the chip's reset synchronizers on ``clk`` and ``aclk``, and
both clocks must run while a reset is asserted. At power-up both are
asserted together. The minimum lengths and what each reset clears are
given in the interfaces description, section 4.

A core reset has effects outside the block that the chip must allow for:

* the trace bus drops every sample presented while ``rst_n`` is asserted,
  and ``trc_out_valid`` stays low until the stations refill,
* a packet in progress on the stream is cut without ``m_axis_tlast``, so
  the DMA must be reset with the block or discard a packet that a new
  header interrupts,
* the performance and error counters return to zero.

An AXI4-Lite reset alone returns ``ADAPTER_LEN`` to zero, and every well
that opens before software writes the configuration again leaves as a
single subread. Software should write the configuration while no well
opens, because a well that opens between two of the writes latches a mix
of old and new values.

5. Port budgets
===============

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The
following table gives the external delay that the block is built against,
measured from the rising edge of the port's clock.

=================== ====== =============== ================
Interface           Clock  Input (ps)      Output (ps)
=================== ====== =============== ================
Ingress             clk    365             410
Stream out          clk    455             455
Trace bus           clk    500             455
AXI4-Lite           aclk   730             730
Resets              own    40% of period   \-
Scan, in shift      both   4,000           4,000
=================== ====== =============== ================

The 40% of a reset input is 364 ps on ``clk`` and 727 ps on ``aclk``.
Sign-off times every port with these delays. On run top-43 the worst
setup slack of the top, ports included, is +9.3 ps at SS and the worst
hold slack +5.8 ps, and the port registers' skew is 24.4 ps against
45.45 ps (release 1.0, run top-37: +9.5 ps, +5.5 ps and 43.1 ps).

Every partition port is registered inside the partition and at the top,
so each path between the top and a partition is a register-to-register
path with at most one crossing of the spine. The partition is closed to
the budgets of its own constraints (the ``-max`` and ``-min`` delays of
the partition's ``func`` mode), which were derived from placed tops
(*Monsaraz-CCS read folder floorplan and clocking*, section 5). The flat
timing check measures on the final databases of both levels how much of
the period the top uses at each partition pin, counted from the mean
clock arrival at the partition's registers, and holds each pin to its
own budget (a budget may name a group of pins or one pin). The following
table gives the budgets and, for each group, the pin with the least room
on the final databases of runs fe-31 and top-43, at SS for setup and at
FF for hold. A setup figure over its budget is marked with a star, and a
hold figure must be at least its budget.

====================== ====== =========== ========== =========== ==========
Ports                  Dir    Setup       Used at SS Hold        Earliest
                              budget (ps) (ps)       budget (ps) at FF (ps)
====================== ====== =========== ========== =========== ==========
``beat_data``          in     620         663.1 *    20          43.7
``beat_valid``         in     620         615.5      40          71.3
``beat_ready``         out    660         603.6      \-          \-
``rec_ready``          in     280         338.6 *    30          64.9
``rec_valid``          out    540         489.7      \-          \-
``rec_last``           out    540         553.8 *    \-          \-
``rec_data``           out    540         535.5      \-          \-
``cfg_adapter``        in     370         545.8 *    40          111.3
``cfg_adapter_len``    in     370         472.8 *    40          126.7
``cfg_adapter_limit``  in     370         524.7 *    40          124.1
``cfg_spare``          in     370         tied low   40          tied low
``evt_*``              out    150         167.6 *    \-          \-
``rst_n``              in     550         571.3 *    60          196.0
``scan_in``            in     300         475.7 *    20          65.7
``scan_out``           out    300         145.0      \-          \-
====================== ====== =========== ========== =========== ==========

Every hold budget holds. Nine setup groups use more than the plan's
budget on the final top. The partition is still built to the plan's
budgets, and its sign-off, the flat check and ``make port-room`` also
read ``constraints/fold_engine.budgets.sdc``, which
``scripts/derive_budgets.py`` writes from the use tables of runs top-43
and eco-10 and the room tables of fe-31 and eco-4 (the room is a pin's
budget plus the partition's own setup slack there): each pin used beyond
its group's budget gets half-way between its largest use and its least
room, at most that room. The file raises 140 pins (all 96
``cfg_adapter`` pins, 10 ``beat_data`` pins, ``rec_ready``, ``rec_last``,
``rst_n``, ``evt_well``, the 6 ``cfg_adapter_len``, 4
``cfg_adapter_limit`` and 16 ``cfg_spare`` pins and the 4 ``scan_in``
pins). With it the partition passes sign-off (fe-31: setup +3.3 ps,
eco-4: +1.1 ps), and the flat check at SS passes on slack (+7.5 ps) and
slew and fails only at the two pins whose use exceeds their room:
``rec_ready`` (338.6 ps used, 294 ps of room) and ``beat_data[39]``
(635.4 ps used, 624 ps of room). Both are captured on the partition's
port register branch, whose long wire from ``clkbuf_0_clk_regs`` (96 fF,
118 ps of slew) does not scale with the corner, so those registers are
clocked 41 to 60 ps before the mean at SS and about 55 ps after it at FF;
``rec_ready`` then meets 482 ps of logic to an early register, and the
beat inputs' hold buffers cost about 180 ps at SS. A partition closed
again for a later release should build its port register branch from
buffers and take each pin's use at SS, within its room, as its setup
budget.

On release 1.0's databases (fe-31 and top-37) the top used 669.8 ps of
``beat_data``, the flat check missed by 1.8 ps at SS, and 15 pins inside
the partitions stood over their 320 ps slew limit, since the views of
that release set no slew limit on the partition's inputs (section 11).

6. Trace bus
============

The trace bus is 256 data bits and a valid, without a ready, and its
latency through the block is exactly two ``clk`` cycles, edge to edge.
The following table gives the budgets of its two stations.

=============================== ========================= ==================
Path                            Budget                    Placement
=============================== ========================= ==================
West pins to station 1          909 - 500 = 409 ps        within 20 um of
                                                          the west edge
Station 1 to station 2          one cycle, about 190 um   station 2 at about
                                                          60% of die width
Station 2 to east pins          909 - 455 = 454 ps        \-
=============================== ========================= ==================

Station 1's data registers load every cycle, so that no clock gate takes
its enable from a port. Station 2's load only when station 1's valid
register is set, through a clock gate, to avoid toggling 256 registers on
idle cycles. The 257 wires run in the spine on M2, M4 and M6 and never
enter a partition, so no partition has a feedthrough.

7. Power
========

The block has one supply (``VDD`` and ``VSS``). The partition grid uses M1
and M2 rails and M5 and M6 straps, with its supply pins on M6 (32 straps
a net, 5.4 um apart). The top adds M8 and M9 straps of 2.0 um at a pitch
of 10.8 um over the whole die, and M7 straps of 0.544 um over each
partition that cross every M6 pin of their net, in every orientation.
Each partition is joined at every crossing by a V6 array at a cut pitch
of 0.34 x 0.08 um, 512 joins a net (*Monsaraz-CCS read folder floorplan
and clocking*, section 7.4). The spine and the east column keep the core
grid below M8.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. The top is allowed 2%, computed from supply
points spaced as the chip's bumps over the block, and each partition 1%,
computed from supply points at the joins. The chip must therefore place
its bumps over the block at the spacing that the analysis assumes: power
bumps in a checkerboard of 43.2 um pitch (four M9 strap pitches), each
with a 16 um pad centred on an M9 strap of its own rail and fed at five
points along every M9 strap of its net under the pad, starting 21.6 um
inside the block's core.

The following table gives the measured drop and power. Power is at TT on
the testbench's sustained workload.

=============================== ================= ==============================
Item                            Value             Run
=============================== ================= ==============================
Drop inside a partition         0.71%             fe-31 sign-off
Drop at the partitions' joins   1.38% VSS,        own check (``make ir-top``)
                                1.02% VDD         on top-37
Drop at the top's own cells     1.56% VSS,        own check on top-37
                                1.18% VDD
Drop by sign-off's check        2.81% VSS,        top-37 sign-off, open
                                2.88% VDD
Power of a partition            64.2 mW           fe-31 sign-off
Power of the top's own logic    31.0 mW           own check on top-37, SRAMs
                                                  as sign-off counts them
Power of the block              287.7 mW          top-37 sign-off
=============================== ================= ==============================

Sign-off's drop check feeds each partition's current at 16 points on M1,
where the layout joins each partition at 512 arrays a net, so its figure
at the top stays open as a tool item, and the own check, which spreads
each partition's current over its joins, stands in for it. A partition's
own drop (0.71%) adds to the drop at its joins, which gives at most
2.09% on VSS against the shared 3%.

The following table gives the SRAM power used in the analysis, at full
rate. These are estimates.

====================== ======= ============= ==========
SRAM                   Count   Each (mW)     Total (mW)
====================== ======= ============= ==========
``fakeram_256x128``    24      3.0           72.0
``fakeram7_256x256``   2       5.0           10.0
``fakeram7_128x64``    4       1.5           6.0
``fakeram7_256x34``    4       1.5           6.0
====================== ======= ============= ==========

The SRAMs take 94 mW in all, 21 mW in each partition and 10 mW in the
top, and the power figures above include them. The logic's share comes
from the activity of the testbench's sustained workload on the routed
netlist.

8. Hand-off views
=================

``make views`` writes the hand-off views of both levels into
``build/views/LEVEL/`` from the level's final database
(``build/LEVEL/9_final.*``). Each view depends on the files it is written
from, so the target runs the flow first wherever a final database is out
of date, and writes a view again only when its source has changed. The
following table gives the files of each level, where ``LEVEL`` is
``fold_engine`` or ``ccs_top``.

=============================== ============================ ===================================
File                            View                         Written from
=============================== ============================ ===================================
``LEVEL.gds``                   Layout, merged with the      ``9_final.gds``, copied
                                kit's cells and, at the
                                top, with the partition
``LEVEL.lef``                   Abstract, every layer that   ``9_final.odb``,
                                the level uses blocked       ``write_abstract_lef``
``LEVEL_ss.lib``,               Timing model, ``func``       ``9_final.odb`` and
``LEVEL_tt.lib``,               mode                         ``9_final.spef``,
``LEVEL_ff.lib``                                             ``write_timing_model``
``LEVEL.v``                     Netlist without fillers      ``9_final.v``, copied
                                and taps
``LEVEL_ss.spef``,              Parasitics                   ``9_final.spef``, copied
``LEVEL_tt.spef``,
``LEVEL_ff.spef``
``LEVEL.func.sdc``,             Constraints of each mode     ``constraints/``, copied
``LEVEL.shift.sdc``
=============================== ============================ ===================================

The LEF and the timing models are written by ``flow/lib/views.tcl``, the
script that writes the partition's views for the top's own flow, in one
OpenROAD session for each corner. With several corners loaded, the fast
model would take the slow corner's clock-to-output. The models are written
from the ``func`` constraints without ``set_driving_cell``, which
``write_timing_model`` would otherwise add to every arc. Its setup and
hold values at the inputs leave out the constraints' derates, so
``flow/lib/view_arcs.tcl`` times them again with the derates and writes
those values into the model, after checking that the same timing without
the derates gives the values written. The clock pins
carry the level's insertion delay in their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. The top's models are timed on the
partition's models from the same ``make views``. The models should be
read one corner to a session, because OpenSTA with all three loaded took
the slow corner's insertion delay for hold at FF.

The kit has one set of extraction rules, so the three SPEF files of a
level hold one extraction and are hard links to one file. The SRAMs have
typical views only, so every figure that rests on them is an estimate.

The pin order of each level is written by ``make pin-order``, which reads
the final databases and must be given the run that made each
(``PINS_RUN_fold_engine`` and ``PINS_RUN_ccs_top``). It writes
``doc/pins_fold_engine.rst`` and ``doc/pins_ccs_top.rst``, with a table for
each edge that gives every signal pin's order, layer and offset from the
edge's start, and a table of the supply pins' straps. The partition port
budgets (``budgets_ss.txt``) and the flat timing reports at SS and FF are
written by ``make flat-timing`` under ``build/checks/flat/``.

The late change is handed over the same way. ``make views VIEWS_FROM=eco``
reads the databases of its round under ``build/LEVEL/eco/`` and writes
``build/views_eco/LEVEL/``. Its LEF and pin order must equal those of the
frozen design.

Release 1.0 ran ``make views`` and ``make views VIEWS_FROM=eco`` on the
final databases of runs fe-31 and top-37 and of the late change's runs
eco-4 and eco-6. Every view was written. The partition's LEF and models
equal, byte for byte, those that its flow wrote for the top, and the late
change's LEF abstracts of both levels equal the frozen ones, so the late
change is handed over with the frozen abstracts and pin order and new
GDS, netlists, Liberty models and SPEF. The pin tables of both levels
were written by ``make pin-order`` from the final databases of runs fe-31
and top-37.

9. Scan
=======

Every register is on a chain. The scan flop has only an inverted output,
so each scan flop inverts, and a chain holds the registers of one clock.
Chains 0 to 15 also pass one plain ``clk`` register of the top on the way
into the partition and one on the way out (``scan_in_stage`` and
``scan_out_stage``), which do not invert. The following table gives the
chains.

============= ================================= =================
Chains        Registers                         Length
============= ================================= =================
0 to 15       Engine e, chain c is ``4e + c``,  at most 2,002
              and the top's two stages
16, 17        Top, ``clk`` domain               at most 2,000
18            Top, ``aclk`` domain              at most 2,000
============= ================================= =================

The lengths are targets. ``scan_en`` also drives the test enable of every
clock gate. The scan outputs of chains 16 to 18 are driven low in the RTL
until the chains are stitched in the flow.

10. Late change
===============

With the late change, the record updates of a segment (the part of one
pass's path inside one window) whose edit distance exceeds the limit in
``ENGINE_CFG[31:16]`` are dropped. Each segment is judged by its own score,
the header's distance sum still counts every segment, and a limit of zero
means no limit. The change is built from the frozen RTL with patches, which
``make eco-rtl`` applies to a copy. The following table gives what the
frozen design holds for the change and what the change adds.

===================== =================================== ====================================
Item                  Frozen design                       Added by the late change
===================== =================================== ====================================
Limit register        ``ENGINE_CFG[31:16]``, reserved,    ``DISTANCE_LIMIT``, 16 ``aclk``
                      reads zero                          flops in the register file, read
                                                          back as written
Path to the engines   ``cfg_spare[15:0]``, partition      The register file drives the pins
                      pins present, tied low at the top   of all four engines
                      and unread
Limit of a well       None                                Latched in 8 bits with the well at
                                                          its start-of-read beat, queued with
                                                          its tag in the front control,
                                                          offered to the band with each pass
                                                          and taken a cycle later, handed to
                                                          the walker with each window (57
                                                          flops in each engine)
Segment score         Each closed or capped pass end's    Nothing
                      score is kept in bits 127:119 of
                      its traceback word. The walker
                      sends one item per segment, with
                      its own score, ahead of the
                      segment's updates, and the record
                      accumulator sums these scores for
                      the header
Gate                  Spare cells and free sites beside   Compares each segment item's score
                      the accumulator SRAMs' write        with the walker's copy as the
                      enables in every instance           accumulator takes the item, and
                                                          discards the segment's updates at
                                                          the accumulator's input (one flop
                                                          in each engine)
===================== =================================== ====================================

The frozen design behaves exactly as the changed design with the limit at
zero. The runs made on the patched RTL are given in *Monsaraz-CCS read
folder late change patch*. The change keeps the
outline, the pins and the macro positions, so the LEF abstracts and the
pin order stay as handed over. Its 58 flops in each engine lie in the beat
queue, the front control, the band, the walker and the accumulator. They
are plain flops that the ECO adds without scan, so they are on no chain
and the chains of section 9 keep their lengths: the change's registers
are not covered by scan test. They hang on the partition's clock tree in
all four instances. The change also alters the
top's register file, so the GDS, netlists, Liberty models and SPEF of both
levels are handed over again.

In the register file the limit is ORed into the upper half of
``ENGINE_CFG``'s read data behind the frozen read multiplexer, which reads
zero there. The top's ECO therefore keeps the frozen read path and adds
one ``AO21`` ahead of each of the 16 upper read data registers (run
eco-6).

11. Known limits
================

The following table gives the limits of the handed-over design that an
integrator must know, with the figure of the run that shows each.

=============================== ============================================ =====================================
Limit                           Effect                                       Figure and run
=============================== ============================================ =====================================
Partition timing views at the   Each data input carries a 160 ps slew limit  Flat timing at SS on fe-36 and
partition's inputs              and a setup value taken at that slew (hold   top-50: +13.3 ps, +41.9 ps into the
                                at an ideal edge), with the constraints'     partitions where the top on the
                                derates, so a top on the views repairs and   views reads +26.6 ps, no pin over
                                charges the slow edges. A top that drives    its limit. On top-49, whose views
                                an input more slowly than 160 ps breaks      had no derates: -12.9 ps flat
                                sign-off's slew check at that pin.           where the views read +14.5 ps
Partition port budgets          The partition is built to the plan's         Flat timing at SS on fe-36 and
                                budgets and signed off with single pins      top-50 with the derived budgets:
                                raised within its room to the final top's    ``rec_ready`` 291.5 ps of 281 ps,
                                use (section 5); two pins have no room for   ``beat_data[41]`` 644.0 ps of
                                that use by the budgets' count, which sets   641 ps; every other pin within
                                the budget ahead of a driving cell and from  its budget; the flat run meets
                                a late reference clock, while the flat run   setup through both with over 40 ps
                                meets setup through both.
Crossing skew                   The tree step balances ``aclk`` on           Targets on top-47: -20.4 ps at SS
                                placement estimates, so the top's change     against 45 ps (top-43, before the
                                round takes pads off its root on the         rebalance: -53.9 ps, a miss)
                                extracted wires while its crossing
                                registers are late.
Sign-off's drop at the top      Sign-off feeds each partition at 16 points   2.82% VSS, 2.88% VDD by sign-off;
                                and reads over 2%. The own check, with the   1.38% and 1.02% at the joins by
                                current spread over the joins, reads under   ``make ir-top`` (top-37, top-43)
                                2%.
SRAM views                      Typical-only timing, and power from Liberty  Every slack, power and drop figure
                                and the stated macro power, so the figures   that touches an SRAM
                                are estimates.
Scan                            The late change's 58 registers in each       Scan shift passes on the frozen
                                partition and 16 in the register file are    chains (eco-4, eco-6)
                                on no chain.
LVS and DRC                     ASAP7 has no LVS deck, so LVS traced metal   Release 1.0 sign-off runs
                                to cell pins and extracted no device. DRC
                                ran on sampled windows (65 of 324 in the
                                partition, 336 of 1,680 at the top).
Partition port register skew    Passes by 0.65 ps against 45.45 ps.          44.8 ps, fe-31 sign-off
=============================== ============================================ =====================================
