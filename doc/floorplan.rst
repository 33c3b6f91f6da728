.. ==========================================================================
.. floorplan.rst: floorplan and clocking of the partition and the top
.. ==========================================================================

===============================================
Monsaraz-CCS read folder floorplan and clocking
===============================================

1. Design
=========

The read folder is built in two levels. The partition ``fold_engine`` is
hardened once and placed four times in the top ``ccs_top``, in two rows
around a horizontal spine that carries the data flow from west to east.
The partition routes and powers M1 to M6, and the top adds M7 for signals
and M8 and M9 for power. Every size below is derived from the synthesized
netlist by the flow scripts (``flow/fold_engine`` and ``flow/ccs_top``),
so a change of the RTL moves the outline with it until the outline is
fixed at RTL freeze.

Figures quoted here come from the runs named with them, which are
described in *Read folder implementation runs*. SRAM timing rests on the kit's
typical-only views, so every slack is an estimate.

2. Partition
============

2.1 Outline
-----------

The partition is square. Its core side ``S`` is set at the floorplan from
the netlist as it is placed, after the synthesis buffers are removed and
the scan flops are swapped in, at a starting utilization of 54%::

    S = sqrt((A_cells + A_SRAM) / 0.54), rounded up to 0.54 um

A ring of 1.08 um between the core and the die edge holds the pins. The
side is set once, from the netlist of the frozen RTL, and held in
``flow/fold_engine/setup.tcl``, so that the top's floorplan stays valid
for a later netlist. The following table gives the figures of run fe-24.

============================== ============ =========================
Item                           Value        Note
============================== ============ =========================
SRAM area (8 macros)           9,163.1 um2  LEF outlines
Cell area at the floorplan     6,920.0 um2  after scan swap
Core side ``S``                172.80 um    53.9% at the floorplan
Die side                       174.96 um
============================== ============ =========================

The plan's estimate of 146 um assumed 2,300 um2 of cells. The synthesized
partition has about three times that, which sets the side.

2.2 SRAMs
---------

All six 256x128 macros stand in one row flush with the north core edge,
because two of them stacked (168 um) would not fit in the side. Their pin
edges face three channels of equal width::

    gap = (S - 6 x 16.72) / 3 = 22.5 um  (at least 14 + 2 x 0.54)

The west channel holds the band array between the two traceback SRAMs.
The two middle and east channels each hold the record accumulator logic
between a facing pair of accumulator SRAMs. SRAMs that are not paired
across a channel abut back to back, so every gap is either closed or at
least 14 um wide and every row gets its taps.

The following table gives the placement of run fe-4, with the origin at
the die's lower left corner.

=================================== ================= ====== =================
Instance                            Macro             Orient Lower left (um)
=================================== ================= ====== =================
``u_band.g_traceback[0]``           fakeram_256x128   MY     1.080, 85.008
``u_band.g_traceback[1]``           fakeram_256x128   R0     40.284, 85.008
``u_accumulator.g_bank[0]``         fakeram_256x128   MY     57.024, 85.008
``u_accumulator.g_bank[1]``         fakeram_256x128   R0     96.228, 85.008
``u_accumulator.g_bank[2]``         fakeram_256x128   MY     112.968, 85.008
``u_accumulator.g_bank[3]``         fakeram_256x128   R0     152.280, 85.008
``u_front.u_template_store``        fakeram7_128x64   MY     1.080, 63.360
``u_front.u_pass_buffer``           fakeram7_256x34   R0     32.886, 1.104
=================================== ================= ====== =================

The template SRAM hangs under the west traceback SRAM, and the pass
buffer stands on the south edge 15.1 um east of it, so both pin edges face
the adapter matcher and the band's input end in the south-west. The beat
queue and the emitter are drawn to the south edge by the pins.

Every SRAM input needs about 50 ps of hold at every corner. A strip of
5.4 um along each pin edge is held at 40% density during global placement
and released for legalization, which leaves room for about five hold
buffers per input. A keep-out of 0.54 um surrounds each SRAM.

Spare gates for the late change (two clusters of 30: NAND2, NOR2, AOI21,
OAI21, XNOR2, AND2 and inverters, inputs tied low) are placed midway
between the write enables of each accumulator pair, at the north end of
the two accumulator channels.

2.3 Pins
--------

Every pin is on the south edge on M5, which faces the spine in all four
orientations. The clock pin is 1 um from the south-east corner, which
faces the die centre. The following table gives the pin groups from west
to east, as fractions of the core side.

================= =========== ===================================================
Span              Pins        Ports
================= =========== ===================================================
0.00 to 0.20      66          ``beat_valid``, ``beat_ready``, ``beat_data``
0.20 to 0.50      122         ``cfg_adapter``, ``cfg_adapter_len``,
                              ``cfg_adapter_limit``, ``cfg_spare``
0.50 to 0.60      15          ``rst_n``, ``scan_en``, ``scan_in``, ``evt_*``,
                              ``scan_out``
0.60 to 0.96      131         ``rec_valid``, ``rec_ready``, ``rec_last``,
                              ``rec_data``
corner            1           ``clk``
================= =========== ===================================================

2.4 Power grid
--------------

The partition's grid is given in the following table. Its supply pins are
the M6 straps.

====== ========= ========= ======== ==================================
Layer  Width um  Pitch um  Dir      Use
====== ========= ========= ======== ==================================
M1     0.018     0.54      H        rails
M2     0.018     0.54      H        rails
M5     0.12      5.4       V        straps, and joins to the SRAMs' M4
M6     0.288     5.4       H        straps and supply pins
====== ========= ========= ======== ==================================

The static IR-drop limit of 3% is shared as 1% in the partition and 2% at
the top, because their drops add. The partition's drop is to be computed
from supply points at the via stacks where the top's M9 straps join its
M6 pins (section 3.5), not from whole straps. It has not been analysed
yet.

2.5 Scan
--------

Every register is swapped to the SDFH scan flop of its drive and flavour
at the floorplan, with its scan enable on ``scan_en``. After global
placement the flops are cut into four vertical stripes of equal count.
Each stripe is chained as a snake in 10 um rows, north along its west
half and back south along its east half, from ``scan_in[c]`` to
``scan_out[c]``, so that both ends of a chain lie near the pin edge. Run
fe-4 has 7,665 flops in chains of 1,916 and 1,917, below the limit of
about 2,000.

3. Top
======

3.1 Outline
-----------

The core is made of the four partitions, the channel between the west and
east columns, the spine and the east column::

    W = 2 D + c + e        H = 2 D + s

with the partition die side ``D``, the channel ``c`` of 10.8 um, the east
column ``e`` and the spine ``s``. A core margin of 2.16 um surrounds them.

The east column must hold a 256x256 SRAM (33.25 um) and a facing gap of
at least 14 um plus keep-outs, so it is 50.22 um. The spine is 40.5 um:
its cells fill well under 45% of it, and the height is set by the
horizontal routes, about 1,170 wires (the trace bus, four beat buses, four
record buses and the shared ``cfg_*`` bus) on M2, M4 and M6, which offer
about 64 tracks per um. The following table gives the figures of run
top-24.

====================== ================= =================================
Item                   Value             Note
====================== ================= =================================
Partition die ``D``    174.96 um         run fe-24
Channel ``c``          10.80 um          at most 12 um
East column ``e``      50.22 um
Spine ``s``            40.50 um
Die                    415.26 x 394.74   aspect 1.05
====================== ================= =================================

The plan's die of about 355 x 335 um followed from its 146 um partition.

3.2 Partitions and SRAMs
------------------------

The following table gives the placement of run top-24.

==================== ======== ================= ==================================
Instance             Orient   Lower left (um)   Pin edge, clock corner
==================== ======== ================= ==================================
``u_eng0``           R0       2.160, 217.620    south, south-east
``u_eng1``           MY       187.944, 217.620  south, south-west
``u_eng2``           MX       2.160, 2.160      north, north-east
``u_eng3``           R180     187.944, 2.160    north, north-west
``u_bank0`` (packer) MX       379.836, 308.568  west, control pins at the spine
``u_bank1`` (packer) R0       379.836, 2.160    west, control pins at the spine
==================== ======== ================= ==================================

The channels between the partitions are plain channels, closed to cells by
placement blockages. They carry the north-edge signals down to the spine
on M3, M5 and M7. No signal of the top enters a partition, and the
partitions have no feedthrough.

3.3 Trace stations
------------------

The trace bus has 500 ps of outside delay at its west pins and 455 ps at
its east pins, which leaves 409 ps from the west pins to station 1 and
454 ps from station 2 to the east pins, less uncertainty (27 ps), setup
and the 5% derate. Station 1 is therefore held by a region within 20 um of
the west core edge, and station 2 by a region 20 um wide centred at 60% of
the die width (243 um), so that the 162 um from station 2 to the east pins
and the 230 um between the stations each take one buffered wire. In run
top-5 station 1 ends 3.9 um from the west edge and station 2 is centred
at 58% of the width. The
regions hold the stations' data registers and their clock gates, found by
the clock gate's instance name.

3.4 Pins
--------

The west pins (``trc_in_*`` and ``in_*``, 323) stand within the spine on
M4 and M6, since the spine is the only horizontal route across the die.
The east pins put ``trc_out_*`` within the spine on M4 and M6, and the
stream pins on M6 above and below it, over the east column, where only M1
to M4 are blocked. The north pins are on M7 above the channel, with
``clk`` at its centre, the AXI4-Lite, reset and ``aclk`` pins to its west
and the scan pins to its east.

3.5 Power grid
--------------

The top's grid is given in the following table. Its supply pins are the
M9 straps.

====== ========= ========= ======== ==================================================
Layer  Width um  Pitch um  Dir      Use
====== ========= ========= ======== ==================================================
M1     0.018     0.54      H        rails in the spine and east column
M2     0.018     0.54      H        rails
M5     0.12      5.4       V        straps, joins to the packer SRAMs' M4
M6     0.288     5.4       H        straps
M7     0.544     10.8      V        straps, joined to M6 at a cut pitch of 0.34 um
M8     1.6       21.6      H        straps over the whole die
M9     1.6       21.6      V        straps over the whole die, supply pins
====== ========= ========= ======== ==================================================

M8 runs parallel to the partitions' M6 pins and misses those of the
mirrored row, so the partitions are joined from M9 through via stacks
down to M6. The top's 2% share of the drop is to be computed from supply
points spaced as the chip's bumps, which the flow does not analyse yet.

4. Clocking
===========

4.1 Top
-------

``clk`` enters at the north edge above the channel and runs down the
channel to a root buffer in the spine. The top builds its own trunk from
there: arms of buffers run west and east along the middle of the spine,
and north and south through the east column between the packer SRAMs.
The top's registers are grouped in squares of one tap pitch, apart for
the root and for each clock gate, and each group, each partition's clock
pin and each SRAM gets a tap buffer of its own on the trunk. The tree
builder then works below the taps only. Each leaf buffer is moved to the
centre of the clock pins that it drives.

Every branch is then delayed to the latest one, or to the partitions'
registers if those come later, with the partitions' insertion delay
taken from the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
of their routed Liberty views. ``aclk`` enters beside ``clk`` and serves
the register file. The two clocks are edge-aligned at the chip and every
crossing is timed as a synchronous path, so ``aclk`` is delayed to the
arrival of ``clk`` at the registers of each crossing, the capture
register and every register of the other clock in its fan-in.

The top's chains 16 to 18 run as loops through their clock leaves from
the foot of the channel, so that both ends lie near their north pins.
Hold repair at the top may add buffers up to half the instance count,
against a fifth in the partition.

4.2 Partition and common steps
------------------------------

Inside the partition the tree starts at the south-east corner. Both
levels build their trees with the same steps, which the following table
lists in order.

==== ===================================================================
Step Action
==== ===================================================================
1    The SRAM clock pins are disconnected, so that the tree builder does
     not put them on a macro tree of their own.
2    Every clock gate is resized to ``ICGx3_ASAP7_75t_L``.
3    The tree is built of ``BUFx12_ASAP7_75t_L``, in clusters of up to 24
     sinks and 40 um, with clock wires estimated on M5 (19 ohm/um) rather
     than the platform's 51 ohm/um.
4    Each SRAM gets a buffer of its own beside its clock pin, fed from the
     leaf net nearest the pin or from a net above it, whichever brings the
     SRAM nearest the mean arrival of the registers.
5    Each scan chain is reordered so that the flops of one clock leaf
     follow each other (section 4.3).
6    The partitions' clock pins are balanced to the top's registers, and
     ``aclk`` to ``clk`` (top only).
7    The constraints are read again, so that the port budgets count from
     the mean arrival of the built tree, and setup and then hold are
     repaired with propagated clocks.
==== ===================================================================

Each of the 81 clock gates of the partition heads a subtree of its own,
so a gate is clocked about 180 to 240 ps ahead of its registers, and its
enable has that much less time. ``ICGx1_ASAP7_75t_R``, the cell behind
the RTL's wrapper, also takes 90 ps of setup at SS. The larger LVT gate
gained 65 ps on the worst enable path and halved the hold failures after
the tree (run fe-6). The wrapper's function is unchanged.

The beat queue's gates take their enable from ``beat_valid``, whose
budget counts from the mean register arrival, and after routing the five
gates missed by up to 33 ps (run fe-23). The repair round on the routed
database puts buffers on each of their clock pins until the enable
meets with 10 ps (section 6.5). Their registers arrive later by the same
amount, which their outgoing paths afford.

Setup repair may use SLVT cells. Synthesis, the tree and hold repair use
LVT and RVT cells only, and hold repair also uses the kit's HB delay
cells. Hold is repaired with a margin of 10 ps over the constraints' 8 ps
of uncertainty, at SS and FF.

4.3 Scan chains after the tree
------------------------------

A shift path joins neighbouring flops whatever their branch of the tree,
and the skew between branches made half of the hold failures of run fe-6.
After the tree, each chain keeps its flops and ports, and its flops are
ordered by clock leaf: the leaf groups follow the chain's snake (north
along the west half of its stripe and back along the east half) by their
centres, and the flops within a group follow each other nearest first.
This cut the hold-failing endpoints from 2,654 to 1,485 before repair,
at a cost of about 10 ns of setup TNS that repair recovers.

5. Partition port budgets
=========================

Every path between the top and a partition runs between a register of
the top in the spine and a register of the partition, across one spine
crossing. The budget of a partition input is the latest arrival at its
pin, and that of an output is the period less the time at which the top
still needs the data at the pin. Both are taken over the four instances
of a placed top with ideal clocks. The budget is the larger figure of
runs top-3 and top-5, rounded up to 10 ps. The budgets stand in
``constraints/fold_engine.func.sdc`` and are to be given to the
partition's sign-off configuration with a minimum of zero. They will move
by the difference of clock latency between the levels once the trees are
built.

The following table gives the budgets.

========================================= ====== =========== ============ ============
Ports                                     Dir    Budget (ps) top-3 (ps)   top-5 (ps)
========================================= ====== =========== ============ ============
``beat_valid``, ``beat_data``             in     620         423, 614     467, 547
``beat_ready``                            out    660         660          620
``rec_ready``                             in     280         278          239
``rec_valid``, ``rec_last``, ``rec_data`` out    540         495, 475,    531, 487,
                                                             451          483
``cfg_adapter``, ``_len``, ``_limit``     in     370         364, 265,    350, 342,
                                                             310          344
``cfg_spare``                             in     370         tied low     tied low
``evt_*``                                 out    150         119          144
``rst_n``, ``scan_en``                    in     550         549          521
``scan_in``                               in     300         1,208        1,174
``scan_out``                              out    300         1,089        1,066
========================================= ====== =========== ============ ============

The scan figures of runs top-3 and top-5 exceed the period, because the
route from the north pins down the channel to a partition's pin edge
(about 190 um) held no register. The top now registers each partition
chain once on each side of the partition, in the spine at the foot of the
channel, so the scan budgets are set at a third of the period (300 ps).
A placed top with those stages measured 269 ps on ``scan_in`` and 173 ps
on ``scan_out``. The stages keep their registers' names
(``scan_in_stage[N]_reg``), except that synthesis names the output stages
after the ports that they drive (``scan_out[N]_reg``).

The flat timing check at SS measures the budgets again on the final
databases of both levels (``scripts/flat_timing.tcl``), from the mean
clock arrival at each partition's registers, and fails where the top uses
more than the partition's SDC gives. An input counts to the first cell
pin inside the partition and an output from the last one, so the
partition's own wire at the pin is counted as the top's. The following
table gives the groups over their budget on the final databases of runs
fe-24 and top-24, the floorplan before section 7. The other eight
groups were within their budgets there.

====================== ====== =========== ==========
Ports                  Dir    Budget (ps) Used (ps)
====================== ====== =========== ==========
``cfg_adapter``        in     370         457.1
``cfg_adapter_len``    in     370         437.5
``cfg_adapter_limit``  in     370         427.0
``rst_n``              in     550         623.5
``rec_ready``          in     280         325.8
``scan_in``            in     300         336.3
``rec_valid``          out    540         589.8
``evt_busy``           out    150         163.0
``evt_calls``          out    150         162.4
====================== ====== =========== ==========

5.1 Hold budgets
----------------

The inputs' hold budgets (the ``-min`` input delays) stood at zero until
run fe-28: the earliest data from the top was taken to reach the pin at
the partition's mean register arrival. At FF the port registers' branch
is clocked about 45 ps after that mean (its long wire does not scale with
the corner as the cells of the main tree do), so repair put four hold
buffers on every beat input, and the beat queue's port stage kept a
window narrower than a delay cell: ``evt_calls[0]_reg`` had +13.3 ps of
setup against -5.3 ps of hold, and the round's HB4 cells at the stage's
data pins left setup at -13.7 ps.

The flat timing check at FF now measures each input group's earliest
arrival at the first cell pin inside the partition, from the mean clock
arrival at the partition's registers at FF, and fails where the SDC's
hold budget is larger. Each budget is about half of the least that it
measured on the final databases of runs fe-28 and top-28, rounded down to
10 ps. The following table gives them.

====================== =========== ================
Ports                  Budget (ps) Measured (ps)
====================== =========== ================
``beat_data``          20          34.3
``beat_valid``         40          69.3
``rec_ready``          30          63.4
``cfg_adapter*``       40          79.0
``rst_n``, ``scan_en`` 60          121.3
``scan_in``            20          51.9
====================== =========== ================

``scan_en`` is held at zero in the functional mode and has no path there;
it keeps the reset's budget. The outputs keep a hold budget of zero.

5.2 Budgets of single pins derived on the final tops
----------------------------------------------------

The plan's budgets come from placed tops with ideal clocks. On the final
tops the top uses more than its group's budget at 123 pins on top-43
(flat timing at SS), most of them configuration pins,
whose paths inside the partition are short: by ``make port-room`` the
partition has 770 ps of room at ``cfg_adapter`` against a budget of
370 ps. The partition's flow still builds to the plan's budgets, which
are the tighter, and a second file, ``constraints/fold_engine.budgets.sdc``,
raises the setup budget of each such pin. Sign-off, the flat timing check
and ``make port-room`` read it after the functional SDC; the flow and the
timing views do not, so the partition's databases stay as they were
built. ``scripts/derive_budgets.py`` writes it from the use tables of the
final tops (``budgets_pins_ss.txt``) and the room tables of the final
partitions (``room_ss.txt``): a pin that a top uses beyond its group's
budget gets half-way between its largest use and its least room, and at
most that room, so that the spare time is shared and the partition as
built meets every budget. A pin whose use exceeds its room gets its room,
and the top must come within it.

Building the partition again to the tops' use plus 10 ps (run fe-33)
failed at ``rec_ready`` (-53.6 ps at global routing): that input enters
the ring count's update, 18 cells and 482 ps inside on fe-31 at SS, to a
register that the port register branch clocks 60 ps before the mean
(record top-43), so its room there is 297.5 ps. Derived within the room on
top-43 and eco-10, 140 pins are raised. Two pins stay short of their
use: ``rec_ready`` (room 294.3 ps, used 338.6 to 340.9 ps, from the
packer's register in the east column to the western partitions) and
``beat_data[39]`` (room 624.3 ps, used 635.4 ps at ``u_eng3``, the
dispatcher's beat stage standing in the west half). Run top-44 placed
the beat stage at the spine's centre and each partition's ``rec_ready``
register beside its pin; each such register also takes all four
partitions' ``rec_valid`` and ``rec_last``, and the flat check read
-20.5 ps with five groups over (record top-44), so the top's placement
of those registers stays as on top-43.

6. Routing and hand-off views
=============================

6.1 Stages
----------

Both levels run the same stages after placement, each in an OpenROAD
session of its own that saves a database. A stage restarts only when the
content of a file that it reads has changed. The following table lists
the stages and their results under ``build/BLOCK/``.

============ ======================= ============================================
Stage        Script                  Result
============ ======================= ============================================
6_cts        ``clock_tree.tcl``      Tree, SRAM clocks, chains, setup and hold
                                     repair (section 4)
7_groute     ``global_route.tcl``    Global routes, congestion report, repair on
                                     routed wires
8_route      ``detail_route.tcl``    Detailed routes, the router's violations
8_eco        ``extract.tcl``,        Extraction, then the scripted repair round
             ``eco.tcl``             on the routed database (section 6.5)
9_final      ``final.tcl``           Fillers, database, DEF, netlist, SPEF and
                                     timing on extracted parasitics
9_final.gds  ``stream.py``           GDS of the routed DEF with the cell layouts
views        ``views.tcl``           Partition LEF and Liberty (ss, tt, ff)
============ ======================= ============================================

The partition's final stage reads ``8_eco``. The top's reads ``8_route``,
and ``make eco-ccs_top`` builds its round apart.

6.2 Routing
-----------

The partition routes signals on M2 to M6 and its clock on M4 to M6. The
top adds M7 to both. Every routing layer is derated by 25% for global
routing. Global routing must end without overflow, because the stage
stops otherwise. In the partition, slew, load, setup and hold are then
repaired on the routed wires, and the nets of the cells that move are
routed again incrementally. The top repairs slew, load and setup there, with repeaters in the spine,
the east column and the channels, and keeps the hold repair of its tree
stage (section 7.3). The detailed router works from the
global routes of the database. ASAP7 has no antenna rules, so no antenna
repair is run.

6.3 Final database
------------------

Every row is filled with the kit's filler cells of all three threshold
flavours, because a filler must match the implant of its neighbours. No
metal fill is added. The database and DEF are written before extraction.
OpenRCX extracts the parasitics with the platform's rules, the kit's only
set, which serve every corner. Timing is then reported with the SPEF read
for each corner.

The GDS is streamed from the DEF by KLayout with the kit's layer map, and
merged with the kit's cell layouts (LVT, RVT and SLVT). Every LEF is given
by its full path, because the technology file's own paths count from the
DEF's folder and a miss only drops the vias with a warning. The kit ships
no layout for its fakeram SRAMs, which stay empty cells. The top merges
the partition's GDS as well.

6.4 Partition views
-------------------

The partition's LEF is written by ``write_abstract_lef`` with every used
layer blocked. Its signal pins are on M5 along the south edge and its
supply pins on M6, both reached by the top. Its Liberty is written once
for each corner (ss, tt and ff), each in an OpenROAD session that loads
only that corner, because with several loaded the fast view takes the
slow corner's clock-to-output. The constraints for the views leave out
``set_driving_cell``, which ``write_timing_model`` would count into every
arc. The clock pin carries the partition's insertion delay in its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

``write_timing_model`` times the view without the constraints' derates,
so its setup and hold values at the inputs are the nominal data path
against the nominal capture clock, where sign-off and the flat run take
the data path 5% late and the capture clock 5% early for setup, and the
other way round for hold. ``flow/lib/view_arcs.tcl`` therefore times each
input's setup and hold values again from an ideal edge at the pin, once
without the derates, which must give the values that
``write_timing_model`` wrote, and once with them, and writes the derated
values into the view. The clock-to-output tables stay as written, since
the top derates the view's delays like those of any cell.

6.5 Repair round on the routed database
---------------------------------------

The last timing misses are repaired in one scripted round on the routed
database, stage ``8_eco``. OpenRCX extracts the routed database in a
session of its own. The round then reads that SPEF for each corner,
opens incremental global routing and sources ``flow/BLOCK/eco.tcl``,
which holds the change itself. In the partition that file first delays
the beat queue's clock gates, whose enables come from ``beat_valid``
(section 4), then repairs setup with SLVT cells and hold with delay
cells. Cells that the change did not touch are locked while the new and
resized cells are legalized.

Rerouting only the nets whose pins changed left hundreds of spacing
markers beside the clock nets with non-default rules (run eco-1), so
every signal wire is removed and the detailed router starts again on the
kept guides. The stage fails if the router leaves any marker. A later
change after sign-off is made the same way, as a new round.

6.6 Results
-----------

The following table gives the routed figures of each level, from the
runs named, on OpenRCX parasitics at SS for setup and at SS and FF for
hold. SRAM timing rests on typical-only views, so every slack is an
estimate.

=============================== =============== ===================
Item                            fold_engine     ccs_top
=============================== =============== ===================
Run                             fe-26           top-26
Global routing overflow         0               0
Router violations               0               0
Setup WNS at SS (ps)            0.0             0.0
Hold (ps)                       -8.6            0.0
Cells                           62,217          20,779
=============================== =============== ===================

These are the flow's own figures. Sign-off reads the partition's setup
at -32.6 ps and its hold at +8.9 ps at FF (record of run fe-26).

7. Changes for closure
======================

This section states the changes that take both levels from the misses of
runs fe-24 and top-24 to sign-off. Items 7.1 to 7.4 change the plan of
sections 2 to 6. Each item names the figures that call for it, what is
changed and the figure that shows it. Until the runs named in each item
exist, the item is a plan.

7.1 Clock gates enabled from registers
--------------------------------------

*Figures.* Partition, run fe-24: setup -12.6 ps at the beat queue's count
register, hold -2.7 ps at FF on 7 entry registers, port skew 70.8 ps
against 45.45 ps on 44 port registers. Top, run top-24: setup -12.7 ps at
the enable of trace station 1's clock gate, from ``trc_in_valid``.

*Cause.* A gate's enable came combinationally from an input port. The
port's budget counts from the mean register arrival, while the gate is
clocked ahead of its registers (section 4.2), by 125 to 240 ps. Delaying
the gate (the repair round of section 6.5) traded that setup for port
skew at the delayed registers and for hold on their data inputs.

*Change.* No clock gate takes its enable from a port at either level.

- Beat queue: a port stage of 64 data bits, the write pointer, the accept
  and the start-of-read flag loads every cycle on the ungated clock. The
  four entry gates take their enables from the stage's registers one
  cycle later. A beat still in the stage is read from there when it is
  already the head, so the queue's occupancy, ``beat_ready`` and the head
  are unchanged cycle for cycle. The configuration latch's gate takes the
  stage's start-of-read flag, so ``cfg_*`` is latched one ``clk`` edge
  after the start of read is accepted, and the configuration turns
  pending at that edge. The top's rule for a configuration write near a
  start of read (two ``clk`` cycles either side) still holds.
- Trace station 1 loads every cycle on the ungated clock. Station 2 keeps
  its gate, enabled from station 1's valid register. The bus keeps exactly
  two cycles from pin to pin, and ``trc_out_data`` still holds the last
  valid word.
- The repair round no longer delays the beat queue's gates.

The cost is 64 + 4 flops and a 64-bit 2:1 multiplexer in each partition,
and 256 flops of station 1 clocked every cycle (their clock pins draw
about 0.1 mW at 1.1 GHz).

*Shown by.* Unit benches (back 37, front 11, top 3) and the bench (15 of
15 and 16 of 16 items) pass with the cycle figures unchanged (2,021,
2,345 and 2,096 cycles per kbase, commit 4e10b62). Equivalence and the
mutant run are in the sign-off runs of fe-25 and top-25.

7.2 North pins over the channel, repeaters in the channel
---------------------------------------------------------

*Figures.* Run top-24: 197 pins over the 320 ps slew limit (worst 970 ps
at the first buffer of a north input), -25.9 ps at ``scan_out[5]`` and two
other scan outputs, and 54.8 ps of port skew at the scan stages.

*Cause.* The 149 north pins (``clk``, ``aclk``, ``rst_n``, the AXI4-Lite
port of 107 pins and 39 scan pins) stood over the northern partitions, up
to 60 um west and 30 um east of the channel. Their wires reach the spine
over about 175 um of M7 with no buffer, since the partitions block M1 to
M6 and the channel takes no cells. The scan input stages were clocked 40
ps late to make up for that wire, which is the port skew.

*Change.*

- All 149 pins stand at the north end of the channel, whose 10.8 um
  offer 225 M5 tracks (pitch 0.048 um) and 168 M7 tracks (pitch 0.064
  um). Pins alternate between M5 and M7 at a step of 0.145 um, that is
  75 pins on every third M5 track and 74 on every second or third M7
  track. ``clk`` stands at the channel's centre and ``aclk`` beside it,
  both on M5, because a VDD strap of M7 runs down the channel's centre.
  The pins stand in the core margin, where the grid has no straps; in the
  channel the grid takes four M5 straps of 0.12 um and two M7 straps of
  0.544 um, about 20 M5 and 24 M7 tracks.
- The channel takes its standard-cell rows back for repeaters only. It
  stays 10.8 um wide (at most 12 um). It is closed to the placer during
  global placement, and opened before electrical repair, so that only
  port buffers and repeaters land there. Its rows are 9.72 um wide
  between the partitions' keep-outs, so the top gives the tap command a
  minimum row width of 5 um, against the partition's 14 um, and each of
  the 1,296 channel rows keeps its rails and end caps.
- Every north input gets its first buffer at the channel's top and every
  north output its last one there. The route down the channel to the
  spine is 175 um of M5 or M7 (12.5 to 19.3 ohm and 0.15 to 0.17 fF per
  um, so about 3.4 kohm and 30 fF unbuffered on M5). Repair inserts
  repeaters at most 60 um apart, three per wire at most, which keeps each
  segment's slew under 100 ps with ``BUFx4``. At 149 wires that is at
  most 447 repeaters of 0.13 um2, under 4% of the channel's rows.
- The scan stages stay in the spine at the foot of the channel, and the
  scan input stages are no longer clocked late.

*Shown by.* The placed and globally routed top (run top-25): slew misses
and the scan outputs' slack at the global route, then the sign-off of
top-25.

7.3 Electrical repair and long nets at the top
----------------------------------------------

*Figures.* Run top-24: flat timing -68.1 ps at SS from
``u_dispatcher.beat_data[52]_reg`` to ``u_eng1``, with 1,033 ps of slew at
the partition's pin, which the partition's timing view does not carry.

*Cause.* The top repaired slew and capacitance only after placement, and
not after the tree or on the global routes, because the legalizer found no
site for buffers over the partitions and the channel (run top-8).

*Change.* Slew and capacitance are repaired after placement, after the
tree and on the global routes, with buffers in the spine, the east column
and the channel's rows. Hold is repaired at the tree stage and in the
repair round only. The partition's port budgets are derived again on the
routed top (section 5), and the partition is closed to them. Flat timing
runs at SS and FF on both levels' final netlists and parasitics.

Hold inside a partition reads 4 to 6 ps worse in flat timing than alone,
so the partition's hold repair keeps its margin of 10 ps over the 8 ps of
uncertainty, and flat hold at FF is held to at least 0 ps.

7.4 Top grid and its join to the partitions
-------------------------------------------

*Figures.* Run top-24: IR drop 7.09% on VSS and 6.29% on VDD against 2%,
and 9,027 DRC markers (8,685 V6 spacing, M7 maximum width, M8 minimum
length) along the partitions' edges.

*Cause.* The partitions were joined from the M9 straps to their M6 pins by
bare M6 to M9 via stacks with no cut pitch, and no M7 or M8 strap crosses a
partition.

*Change.* The partitions' macro grid gets straps of its own, and M8 and
M9 become twice as dense over the whole die. The following table gives
the layers above M6.

====== ========= ========= ======== ==================================================
Layer  Width um  Pitch um  Dir      Use
====== ========= ========= ======== ==================================================
M7     0.544     10.8      V        straps over each partition, crossing every M6 pin
                                    in every orientation, V6 arrays at a cut pitch of
                                    0.34 x 0.08 um
M8     2.0       10.8      H        straps over the whole die, joined to M7 and M9
M9     2.0       10.8      V        straps over the whole die (cut pitch 0.114 um to
                                    M8), supply pins
====== ========= ========= ======== ==================================================

A VDD and a VSS strap of M7 take 2 x (0.544 + 0.192) um of each 10.8 um,
that is 13% of the M7 tracks over the partitions, which after 7.2 carry
hardly any signal. Each partition's M6 pins (32 straps a net, 5.4 um
apart) are joined at every crossing with an M7 strap of their net, 16
columns by 32 rows, that is 512 joins a net. M8 and M9 carry no signal,
and 2.0 um is the widest strap that the rules allow, so the top's share
of the drop is held by their width and pitch. The grid's halo around the
partitions is 0.27 um, inside the first row beside them, so that the
spine's outermost VSS rails meet every M5 strap (in run top-24 they met
M5 at 13 places). The spine and east column keep the core grid of
section 3.5 below M8.

The chip's supplies are modelled as bump pads: a checkerboard of 43.2 um,
each pad 16 um square, fed at five points along every M9 strap of its net
under the pad (``scripts/power_sources.py``).

*Shown by.* Sign-off's grid, ir and drc checks on run top-25. The
currents that sign-off assigns to each partition are read from its
``ir/VSS.current.csv`` and ``ir/VSS.voltage.csv``. Where it feeds a
partition's whole current at one node while the layout joins it at
hundreds of via arrays, that part stays open as a tool item and an own
check with each partition's current spread over its joins stands in. The
top's own cells must meet 2% in any case, and the partition's 0.95%
(run fe-24) is analysed again on the new supply points.

7.5 Port registers and the mean arrival
---------------------------------------

*Figures.* Run fe-26: setup -32.6 ps at SS on 77 endpoints of the beat
queue's port stage, where the flow had 0.0 ps, and 60 of 387 port
registers up to 78.4 ps from the mean arrival.

*Cause.* The port budgets count from a register that the constraints pick
as nearest the mean arrival when they are read. The flow read them before
any wire was estimated or extracted, so that register stood tens of ps
from the mean of the routed tree, and the flow repaired the input paths
against the wrong edge. The tree step for port registers followed ports
through eight cells at most and left out the chains' end registers.

*Change.*

- Every stage from the tree on reads the parasitics before the
  constraints, and the extracted parasitics again after them.
- The port registers are the timer's fan-out of the inputs and fan-in of
  the outputs (383 registers, 389 with the scan ports).
- A group that no candidate brings 5 ps nearer the mean stays on its leaf.
- After the chains are stitched again, their end registers are treated
  in the same way.
- The repair round on the routed database clocks a port register that is
  more than 40 ps ahead of the mean through a buffer of its own, repairs
  setup with 5 ps of margin, and puts delay cells in front of the data
  pins whose hold repair left a miss.

Two other ways to place the port registers' buffers were tried on the
tree of run fe-28 and dropped: timing every group on one level of the
tree at once, which loaded the upper nets unlike the final choice, and
buffers beside the upper net's driver (run fe-29, stopped after its
tree).

*Shown by.* Sign-off of run fe-28 before the repair round's new steps:
setup -1.2 ps on 2 endpoints, 2 of 389 port registers over the limit
(worst 60.7 ps early), hold -21.1 ps at FF on 6 port stage registers.
Sign-off of the same run after them (run record fe-28).
