.. ==========================================================================
.. README.rst: late change patch of the read folder
.. ==========================================================================

==============================================
Monsaraz-CCS read folder late change patch
==============================================

1. Design
=========

The late change drops the record updates of a segment whose edit distance
exceeds the limit in ``ENGINE_CFG[31:16]`` (``DISTANCE_LIMIT``), as
*Monsaraz-CCS circular-consensus read folder*, section 8, specifies. The
frozen RTL in ``rtl/`` stays as it is, so that ``make`` rebuilds the frozen
databases. The change is kept here as unified diffs, which are applied to a
copy of ``rtl/``.

In the patched design the register file stores the field and drives
``cfg_spare`` of all four engines. Each engine latches the limit with its
well, carries it through the front control and the band to the walker, and
the record accumulator compares each segment item with it as the item
arrives. The updates of a segment over the limit are accepted from the
walker and discarded before the accumulator's update queue.

2. Files
========

The following table lists the diffs in ``eco/rtl``, one for each changed
source file.

==================================== ============== ==============================================
Diff                                 Unit           Change
==================================== ============== ==============================================
``ccs_regfile.sv.diff``              Register file  ``ENGINE_CFG[31:16]`` stored, read back and
                                                    reset to zero
``ccs_top.sv.diff``                  Top            The field drives ``cfg_spare`` of the four
                                                    engines
``fold_engine.sv.diff``              Partition      ``cfg_spare`` read, limit wired between units
``fold_front.sv.diff``               Front end      Limit in from the port, out with each pass
``fold_beat_queue.sv.diff``          Beat queue     Limit latched with the well in 8 bits
``fold_front_control.sv.diff``       Front control  Limit queued with the well's tag and held for
                                                    the fold
``fold_band.sv.diff``                Band           Limit offered with each pass, taken a cycle
                                                    later, handed on with each window
``fold_walker.sv.diff``              Walker         Limit taken with each window
``fold_accumulator.sv.diff``         Accumulator    Compare and drop at the update input
==================================== ============== ==============================================

``designs/ccs_top_eco.json`` and ``designs/fold_engine_eco.json`` are
written by ``scripts/designs.py`` (``make eco-designs``) with the frozen
design descriptions, with every RTL path moved to ``build/eco/rtl`` and
the bench moved to the patched testbench of ``make eco-tb`` under
``build/eco/tb``. Sign-off's bench takes at most 12 runs, so their bench
runs the frozen ``inserts2000`` and ``errors`` cases as they are and the
ten cases of ``eco/tests/cases``, which carry the other frozen cases
(*Test cases of the edit-distance limit*, section 2).

The band's diff takes the limit one cycle after the pass that carries it,
from a copy of the offer made in the pass's cycle. Taken in the pass's own
cycle, the limit's enable hung on ``pass_valid``, which arrives late from
the front control: on run fe-31's final partition the change's routed
path from ``u_front.u_control.subread_limit[1]_reg`` reached
``u_band.distance_limit[1]_reg`` 104.1 ps late at SS, and repair on the
frozen cells' fixed logic left -34.0 ps. A pass takes the band to
``PRELOAD``, and no window is offered before the ``OFFER`` state that
follows, so the walker never reads the limit in the cycle it changes.
The ten cases of ``eco/tests/cases`` pass on the changed copy through
sign-off's bench group (``--only design,bench``, 14 of 14 items).

3. Build
========

``make eco-rtl`` copies ``rtl/`` to ``$(FLOW_BUILD)/eco/rtl``
(``FLOW_BUILD`` defaults to ``build``) and applies every diff with
``patch -p1`` and no fuzz. The target fails on a hunk that does not apply
exactly. The design descriptions of section 2 read the copy at
``build/eco/rtl``, so ``make eco-rtl`` runs before any check on them.

4. Added cells
==============

Every copy of the limit is a data register without reset. Copies that load
with existing registers use those registers' clock gates, and the others
are enable flops. The following table gives the flops added in each unit
and the logic counted from the diffs.

================ ====== ======= ================================================
Unit             Flops  Gates   Logic
================ ====== ======= ================================================
Beat queue       8      11      Clamp of the field to eight bits (256 and more
                                kept as zero)
Front control    24     8       Read select of the two queue entries
Band             17     8       Limit taken one cycle after the pass: a copy
                                of the offer, the take flag and the limit
Walker           8      8       Load enable
Accumulator      1      30      Zero test, 10-bit compare, kind decode, flag
                                enable and push gate
Engine, total    58     65
Register file    16     34      Write enables of bytes 2 and 3, read data
================ ====== ======= ================================================

The gate counts are estimates, not synthesis results.

The flop counts of the table below agree with a Yosys synthesis of the
partition by the project's synthesis script, run on the frozen RTL and on
its patched copy before the band took the limit a cycle late (nine flops
fewer in the band than the table above). The following table gives the
result.

============================ ============ ============ ==========
Count                        Frozen       Patched      Added
============================ ============ ============ ==========
Cells                        52,961       53,785       824
Flops (``DFFHQNx1``)         8,021        8,070        49
Cell area (um2)              15,600.3     15,705.2     105.0
============================ ============ ============ ==========

Most of the 824 cells come from ABC mapping the whole netlist again for
speed, which moves the unchanged logic too. Each changed module mapped
alone for area gives 27 more cells in the beat queue, 83 in the front
control, 128 in the band, 5 in the walker, 39 in the accumulator and 63 in
the register file, again with the remapping of its unchanged logic. The
physical ECO keeps the frozen netlist and adds only the logic of the
first table, so its cell count is expected near that table's rather than
these figures.

5. Runs on the patched copy
===========================

The patched copy of commit ``34f23b6`` was run with the limit at zero
through the sign-off command's ``design`` and ``bench`` groups, at both
levels, with scratch configurations that include the locked limits. The
following table gives the result.

================ ========== ============================================================
Level            Runs       Result
================ ========== ============================================================
``fold_engine``  11 of 12   ``registers`` fails where it reads ``ENGINE_CFG`` back and
                            expects bits 31:16 to be zero, which the changed design
                            stores
``ccs_top``      11 of 12   As at the partition level
================ ========== ============================================================

In the eleven runs that pass, every stream matched the frozen design's
expected packets, and the figures are the frozen design's: 2,021 cycles per kbase for the workload,
2,345 for the drain and 2,096 for the equal ends. A copy of the
``registers`` case generated from the model with the late change, which
expects the field to read back, passes on the patched copy with the same
expected packets.

Apart from the four-state reset check, the back-end and front-end unit
benches connect their units with implicit port lists, so they do not build
against the patched ports. The register file's unit bench fails where it
expects bits 31:16 to read as zero, and the packer and dispatcher benches
pass. On copies of the benches that declare the new signals (the limit
tied to zero) and shadow the field, all 51 runs (37 back-end, 11
front-end and 3 top) pass. These bench changes belong with the late
change's tests and are not part of this patch.

The gate itself was checked with copies of ``workload``, ``hazards``,
``limits`` and ``inserts400`` generated from the model with the late change
and a limit of 12, in which 1,448 segments are dropped. All four pass on
the patched copy, with the frozen design's throughput figures. A copy of
``hazards`` at a limit of 268, which the engines keep as zero, passes with
the frozen design's packets. These cases and the bench copies are not
committed.

Not run at that commit: the test cases of the late change, the sign-off
command's coverage, mutant, gate-level and equivalence checks on the
patched copy, and any placement or timing of it. The sign-off runs of the
changed partition in records eco-4 and eco-5 (``runs/``) ran them later. The ``[[allow]]`` for the unread
``cfg_spare`` in the partition's sign-off configuration no longer applies
to the patched copy.

6. Physical change
==================

The change is made on each level's final database, and no stage of the
frozen flow runs again. ``make eco`` takes ``build/fold_engine/9_final.odb``
first, then ``build/ccs_top/9_final.odb`` on the changed partition's timing
views, and writes every output of a level under ``build/LEVEL/eco``. A
missing frozen database stops it, and it never builds one.

6.1 Netlist patch
-----------------

The patched copy of ``rtl/`` is synthesized by the flow's own script
(``flow/lib/synth.tcl``), so that its registers carry the frozen netlist's
names. ``scripts/eco_patch.py`` then compares that netlist with the frozen
final netlist. Registers that the frozen netlist lacks are new. An
endpoint (a register or clock gate input, a macro input) changes where its
logic reads a new register or a port that the frozen design left unread.
The fan-in cones of these endpoints are copied, back to registers, macros,
ports and every net whose logic the frozen netlist already has. Such nets
are found by simulating both netlists with equal random words of 16,384
patterns on registers, macros and ports, through the kit's Liberty
functions. A net is matched only where its word holds at least 256 ones
and 256 zeros; a rarer net is copied instead, since with 256 patterns a
rare word once matched the band's new ``take_limit`` enable to a wrong
frozen net. The equivalence check proves the result afterwards. An input
port that the change reads reaches its new loads through the port's
buffer, or through a new ``BUFx2_ASAP7_75t_L`` at the port where the
frozen design left the port unread (``cfg_spare`` in the partition).

At the top, the register file's read data bits 31:16 read the limit as
well. Synthesis of the patched RTL maps the whole read multiplexer of
those bits again, so that copying their cones rebuilt it (498 gates in
run eco-4t, whose placement in the spine the router could not clear).
``eco_patch.py --rectify``, which ``make`` gives the top only, therefore
tries first to keep a changed register input's frozen net F and to put
one ``AO21x1_ASAP7_75t_L`` ahead of the register, which ORs a select S
and a new register's output L into F. The form P = F | (S & L) of the
patched input P is tested on the random words, where P must equal F
wherever S is false, and again on words in which S's leaves take only
values that make S true, drawn from an exhaustive table of S over its
leaves (at most 16). The second test is needed because the select, a read
of one register address, is true in only one of the 16,384 random
patterns. The select is a named net of the patched netlist that reads no
new register. The register file's diff names it as a kept wire
(``distance_limit_read``) and ORs the field in after the multiplexer,
since synthesis otherwise merges the select into the multiplexer. The
partition's patch is made without the option, and came out byte for byte
the same from the script with it.

A new register is clocked as in the patched RTL, from the leaf net of its
clock gate (or of the clock root) whose registers lie nearest to it. The
new registers are plain ``DFFHQNx1`` flops and are not on a scan chain.

6.2 Layout steps
----------------

The following table gives the steps of ``flow/lib/eco_late.tcl``, each an
OpenROAD session of its own (``ECO_STEP``).

========== ========================= ==================================================
Step       Output                    Work
========== ========================= ==================================================
patch      ``1_place.odb``           Fillers out, patch applied, cells left dead by it
                                     removed, new cells placed at the mean of their
                                     neighbours and legalized with every frozen cell
                                     locked, slew and load repair on the global
                                     routes
route      ``1_patch.odb``           Detailed routing of the touched nets
extract    ``1_patch.spef``          OpenRCX extraction
repair     ``2_repair.odb``          Slew, load, setup and hold repair on the extracted
                                     parasitics, routed again where it changed a net
final      ``9_final.odb``,          Fill, DEF, netlist, extraction, timing and the
           ``eco.figures``           figures of section 6.3
========== ========================= ==================================================

Timing is repaired only on extracted parasitics, since the global-route
estimate times the frozen clock trees from estimated wires (at the top it
read 1,125 hold endpoints that the extracted frozen top does not have).
Both repairs hold every frozen cell, and every net that the change did
not touch, dont_touch, so that they neither resize nor move frozen cells
nor take up the frozen design's own misses; a repair that would buffer
ahead of a frozen pin holds that net as well and runs again. In the
repair on extracted parasitics, the new loads of each net that the slew
repair so held then move behind a buffer of their own at their centre,
so that the frozen driver keeps its frozen loads, and the slew repair
runs again on the buffer's net (run eco-13: 16 new loads of
``u_front.u_control.tag_read_reg``). That repair makes the global routes
again first, and repairs setup to a margin of 10 ps. Only the
wires of nets whose pins changed or moved are removed before detailed
routing (``odb::dbWire_destroy``), and the router runs with the clock
tree's non-default rules taken off, since a routed database read back
shows spacing markers at those nets that no pass clears (record eco-3 in
``runs/``). Where the router stops on a pin without access, or leaves
markers after 16 passes, the nets at fault (the pin's net, or every net
that a marker names) get new global routes, lose their wires, and the
round runs again, up to four times; the first attempt starts from the
nets that earlier rounds on the same final database found at fault,
where ``eco/LEVEL.route_faults`` lists them (``eco/fold_engine.route_faults``
names the three of the partition's rounds on run fe-36). Such nets are most often frozen nets
beside the new cells, such as M2 wires over a new flop's M2 obstruction,
whose old guides hold them on M2 there (record eco-5). Where the round
still fails, every signal net is routed again on the kept guides, and a
step that still leaves markers fails. The
partition's timing views are then written one corner to a session by
``flow/lib/views.tcl``, and each level's GDS by ``flow/lib/stream.py``.

Because the repairs hold every frozen cell, a frozen path that the patch
loads, or that only the flat timing across both levels sees as late, is
not repaired by them. The patch step therefore gives the frozen cells
listed in ``eco/LEVEL.resize`` the master named beside each, before the
new cells are legalized, and their nets are routed again with the
change's own. ``eco/fold_engine.resize`` gives two gates of run fe-36 the
SLVT flavour of their footprint, on the frozen path from
``u_front.u_control.next_start[4]_reg`` to
``u_front.u_pass_buffer.u_row.request_reg``, whose register and first
inverter the patch gives two loads each (run eco-14: -0.46 ps at SS
without them). ``eco/ccs_top.resize`` was read up to commit ``c37edf8``;
the top's round names no such list now.
Up to run eco-7 that list held the two ``BUFx2`` repeaters of
``u_dispatcher.beat_data[59]`` on the spine, which became ``BUFx4``, since
the partition's timing views then charged no input slew to the partition
and the flat run missed by 1.0 ps on that path; its last form names five
decode cells of run top-43 (record eco-10).
``signoff/fold_engine_eco.toml`` and ``signoff/ccs_top_eco.toml`` judge
the results with the frozen limits.

6.3 Results
-----------

This section gives the first trial of the steps, on run fe-28; the runs
of record on fe-31 are eco-2 to eco-4 in ``runs/`` (run eco-4 signs off
the partition). The patch step was run on a copy of run fe-28's final partition database
(``build/fold_engine/9_final.odb`` of that run), with ``FLOW_BUILD`` set
to a scratch folder. The following table gives the step's figures, the
counts as the sign-off command's ``frozen`` check gives them and the slack
of the whole block, both corners loaded in one session.

============================== ================ ==========================================
Figure                         Value            Note
============================== ================ ==========================================
New registers                  49               As section 4 counts them
Changed endpoints              4                ``queue_count[1:0]`` and the two queue
                                                entries' clock gates of the accumulator
Gates copied                   137              Cones cut at 66 nets of the frozen
                                                netlist, register outputs among them, and
                                                at the 16 ``cfg_spare`` ports
Repair cells                   56               Hold and slew repair on the global routes
``cells_added``                242
``cells_removed``              11               Gates of the old logic, listed under
                                                ``[frozen]`` ``except``
``cells_moved``                0
``cells_resized``              0
Setup slack before and after   +0.2 / +10.6 ps  After on global-route estimates
Hold slack before and after    -20.4 / -24.5 ps  After on global-route estimates
============================== ================ ==========================================

On this database the sign-off command's ``equiv`` check passes against the
patched synthesis, and ``frozen`` passes pins, pin order, outline and
placement.

The route step then ran on the same copy. The router's first pass over
the die took 20 GB and about 30 minutes on four threads, however few nets
it routes, and it was stopped at half of that pass because the machine's
other runs left it under 4 GB of memory. So the following steps were not
run on any routed database: detailed routing of the 334 touched nets,
extraction, the repair on extracted parasitics, the final step, the
partition's views and GDS, and every step of the top level, whose frozen
final database did not exist yet. The routing rounds, the check of router
markers, the views and the GDS of ``make eco`` are therefore untested.

The final step alone was run once on the patch step's database, whose
touched nets still lack their detailed wires, to try its code. Its
extracted timing puts the block's worst setup (-48.2 ps) and hold
(-64.2 ps) slack at the band's new limit registers
(``u_band.distance_limit``), clocked 108 ps after the front control's
limit registers that feed them through one gate. These figures rest on
nets without wires and stand for no result. The repair on routed
parasitics is meant to close them and has not run.

On run fe-28's frozen synthesis of the top, the patch adds the 16 registers
of ``cfg_distance_limit`` and changes 80 endpoints on 20 instances (the
four partitions' ``cfg_spare`` pins and read data bits 31:16 of the
register file), with 433 gates copied. Most of them rebuild the read
multiplexer of those bits, whose logic synthesis mapped differently in
the patched netlist. On run top-37's final netlist, with the register
file's diff of section 6.1 and ``--rectify``, the 16 read data inputs
keep their frozen nets behind one ``AO21x1_ASAP7_75t_L`` each, and 56
gates are copied (the limit's write enables and data, its inverters and
the select).
