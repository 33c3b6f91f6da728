.. ==========================================================================
.. specification.rst: circular-consensus read folder specification
.. ==========================================================================

=====================================================
Monsaraz-CCS circular-consensus read folder
=====================================================

1. Design
=========

The read folder ``ccs_top`` takes polymerase reads from the basecaller,
cuts each read at its hairpin adapters, aligns every later pass of a well
to the well's first pass and emits the consensus of each template
position, four positions to a record. It contains four instances
(``u_eng0`` to ``u_eng3``) of the hardened partition ``fold_engine`` and
the top-level units around them: ingress port, dispatcher, register file,
performance counters, packer with its two-bank SRAM queue, stream port and
the two stations of the sensor-trace bus that crosses the block from west
to east.

The block is built in ASAP7 and runs at 1.1 GHz (909 ps) at the slow
corner (SS, 0.63 V, 100 C). One folder is placed on each chip.

The main parameter is the band width ``BAND_W`` (written W below), the
number of cells on one anti-diagonal of the alignment band. It may be set
between 48 and 59, and the design uses 48. The traceback word of the
256x128 SRAMs holds two pointer bits for each cell in bits ``2W-1:0`` and
a 9-bit pass end score in bits 127:119 (section 7.3), so ``2W`` may not
exceed 119.

Widths of 60 to 96 cells, which the requirements accept, are therefore not
supported by the frozen traceback format. This is a known limitation. A
wider band would need a wider traceback word, and so other traceback
SRAMs, or a separate store for the pass end scores.

1.1 Units
---------

The following table lists the units in data-flow order.

=================== ========== =================================================
Unit                Level      Function
=================== ========== =================================================
Ingress port        top        Registers ``in_*`` at the west edge
Dispatcher          top        Table of open wells, routes beats, counts errors
Trace stations      top        Two 257-bit register stages of the trace bus
Register file       top        AXI4-Lite slave on ``aclk``, drives ``cfg_*``
Counters            top        Per-engine event counters on ``clk``
Packer              top        Merges 128-bit records into 256-bit beats
Stream port         top        Registers ``m_axis_*`` at the east edge
Beat queue          partition  Register queue behind ``beat_*``
Adapter matcher     partition  Edit-distance search for the hairpin adapter
Pass buffer         partition  256x34 SRAM, circular buffer of calls
Template store      partition  128x64 SRAM, the well's first subread
Band array          partition  W-cell adaptive banded edit-distance array
Traceback store     partition  Two 256x128 SRAMs in ping-pong
Walker              partition  Traceback of one window per 256 cycles
Record accumulator  partition  Four 256x128 SRAMs of per-position records
Emitter             partition  Header and consensus records, cut subreads
=================== ========== =================================================

.. _sizes:

1.2 Size and band width
-----------------------

The plan estimated 21,000 cells for the partition as placed, 11,000 for the
top's own logic and about 95,000 in all. The first synthesis and placement
of the complete RTL measured the following (flow run ``fe-p1`` and the
synthesis runs before it).

============================== ============ ============
Count                          BAND_W 64    BAND_W 48
============================== ============ ============
Partition, first synthesis     51,797       48,920
Partition, first placement     51,257       not run
Partition flops                7,296        7,086
Top's own logic, synthesis     10,572       10,572
============================== ============ ============

Clock tree, hold repair at the SRAM inputs and shift hold repair were
estimated from the first placement at about 3,500 more cells. The
partition therefore stays near 2.4 times its estimate at either width, so
``BAND_W`` is set to 48, the width nearest the estimate. After the RTL's
timing changes, run ``fe-4`` placed the partition at 44,236 cells and run
``top-5`` the top's own logic at 19,133, so the planned size is corrected
to about 48,000 cells for the partition (with the estimated tree and hold
cells) and about 210,000 for the block as placed. No logic was added or removed to reach a
count. The locked size limit of the partition (42,000 planned cells, with
synthesis allowed 1.5 times that) holds at this width.

The RTL was first frozen at commit ``a9d0d98``. The second review of the
plan changed it after that freeze (cases 2 to 5 of that review, with two
timing changes that followed), and it is frozen again at commit
``6d7fe2b``. The routed partition of that RTL (run ``fe-24``) holds
58,708 cells, with its clock tree and hold buffers. Later RTL changes
need a reason from a report, a review or a failing test.

1.2.1 Size by unit
~~~~~~~~~~~~~~~~~~

The following table gives the partition's cells, flops and area by unit in
the synthesized netlist of the final RTL (commit ``acf3b01``, run fe-31), as counted by
``scripts/unit_area.py`` (``make unit-area``). The figures are taken before
the scan swap, repair and the clock tree. Area is the LEF size of each
master in the kit.

=================== ======================== ====== ===== ========== ===== ===============
Unit                Instance                  Cells Flops Area (um2) SRAMs SRAM area (um2)
=================== ======================== ====== ===== ========== ===== ===============
Beat queue          u_front.u_beat_queue        583   440      138.8     -               -
Call issue          u_front.u_ingress           643   161       91.0     -               -
Adapter matcher     u_front.u_matcher         1,571   303      205.9     -               -
Subread writer      u_front.u_writer          4,774   828      625.7     -               -
Pass buffer         u_front.u_pass_buffer     1,128   259      162.3     1           375.1
Template store      u_front.u_template_store  1,742   269      211.4     1           361.2
Front-end control   u_front.u_control         2,381   596      345.4     -               -
Front end, own      u_front                     605     0       44.6     -               -
Traceback store     u_band.g_traceback          337     0       29.3     2         2,809.0
Band minimum search u_band.u_minimum          3,314   399      400.1     -               -
Band array          u_band                   14,160 1,898    1,736.3     -               -
Walker              u_walker                  4,979   901      663.3     -               -
Record accumulator  u_accumulator             9,221 1,100    1,063.6     4         5,617.9
Emitter             u_emitter                 7,583   861      927.9     -               -
Partition, own      top level                    35     6        4.3     -               -
Total                                        53,056 8,021    6,650.0     8         9,163.1
=================== ======================== ====== ===== ========== ===== ===============

Cells that keep a name from the RTL (registers, clock gates and SRAMs) are
counted in the unit of their instance prefix. A cell that Yosys names
itself (``_12345_``) takes the unit of the named net that it drives. Where
it drives none, it takes the unit that most of its loads belong to, settled
from the registers back, and last the unit of its drivers. In the partition
8,112 cells are counted by name, 3,273 by the net they drive, 41,541 by
their loads and 138 by their drivers. The band takes three rows: the array,
its minimum search (the window pick) and the write path of the two
traceback SRAMs.

The band with its minimum search and traceback path holds 17,811 cells, a
third of the partition and about 370 for each of the 48 band cells. It
alone comes near the plan's estimate of 21,000 cells for the whole
partition. The record accumulator (9,221), the front end (13,427 in its
eight rows), the emitter (7,583) and the walker (4,979) hold the rest.

Synthesis leaves out the scan swap, which replaces each flop in place, the
clock tree, hold and repair buffers, spare cells, taps and fill. At this
commit synthesis alone gives 53,056 cells, above the corrected planned
size of about 48,000, which was derived from run ``fe-4`` (commit
``e3a185f``). The RTL changes after that run (timing changes and the
second review's cases) make up the difference. No netlist of ``e3a185f``
was counted, so the growth is not split by unit. The same script counts
52,978 cells in the synthesized netlist of run ``fe-24`` (commit
``6d7fe2b``) and 55,680 in its placed database, of which 3,841 are taps
and 62 spare cells. Its routed partition holds 58,708.

The top's own logic, counted in the same way in the synthesized top of
commit ``acf3b01`` (run top-31, whose synthesis top-37 keeps), is given in the following table. The four partitions
are black boxes in that netlist and are left out. The unattributed cells
are two tie cells and the 25 buffers that drive constant outputs from them.

=============== ================ ====== ===== ========== ===== ===============
Unit            Instance          Cells Flops Area (um2) SRAMs SRAM area (um2)
=============== ================ ====== ===== ========== ===== ===============
Ingress port    u_ingress           443   131       66.0     -               -
Dispatcher      u_dispatcher        979   251      142.8     -               -
Trace station 1 u_station1          258   257       75.0     -               -
Trace station 2 u_station2          773   257       97.8     -               -
Register file   u_regfile         1,885   192      214.9     -               -
Counters        u_counters        2,550   628      370.0     -               -
Packer queue    u_packer.u_queue  2,196   547      298.3     2         5,586.0
Packer          u_packer          1,405   405      221.8     -               -
Stream port     u_stream_port     1,626   514      227.7     -               -
Top, own        top level            68    35       11.6     -               -
Unattributed    -                    27     0        1.9     -               -
Total                            12,210 3,217    1,728.0     2         5,586.0
=============== ================ ====== ===== ========== ===== ===============

The top's placement adds repeaters along the trace bus and the spine. In
the placed database of run ``top-24`` the script counts 1,468 cells in
trace station 1 and 2,977 in trace station 2, against 259 and 773 in that
run's synthesized netlist.

1.3 Outline
-----------

Each level's outline is derived from the frozen RTL at 54% starting
utilization of the partition (run ``fe-24``). With its scan flops swapped
in, the partition's cells take 6,920.0 um2 at the floorplan and its eight
SRAMs 9,163.1 um2, so its core needs 29,784 um2, a side of 172.58 um. On
the 0.54 um grid step this gives a core side of 172.80 um (53.9% starting
utilization) and, with a margin of 1.08 um, a partition of 174.96 um
square. The first freeze gave 172.26 um, because the four-lane emitter of
the second review added 8.7% of cell area.

The top holds two rows of two partitions with a 10.80 um channel between
them, a 40.50 um spine between the rows and a 50.22 um east column for the
packer SRAMs, inside a margin of 2.16 um. The following table gives the
outline of each level.

============ ============ ============= =============
Level        Width (um)   Height (um)   Area (um2)
============ ============ ============= =============
fold_engine  174.96       174.96        30,611
ccs_top      415.26       394.74        163,920
============ ============ ============= =============

2. Clocks and resets
====================

2.1 Clocks
----------

The block has two clocks, both rising-edge. ``aclk`` is edge-aligned with
``clk`` at the chip and runs at half its rate, so every path between the
two domains is timed as a synchronous path.

======= =========== ============ ======================================
Clock   Period (ns) Domain       Notes
======= =========== ============ ======================================
clk     0.909       core         Engines, dispatcher, packer, counters
aclk    1.818       AXI4-Lite    Register file and its handshakes
======= =========== ============ ======================================

In scan shift (mode ``shift``) both clocks run at 10 ns. No input is
asynchronous.

The ``aclk`` tree is balanced to the ``clk`` tree at the registers that
cross between the domains. Their clock arrivals may differ by at most
45 ps (5% of the ``clk`` period) at every corner.

2.2 Resets
----------

Both resets are active low and synchronous to their own clock. A reset
clears every control register of its domain. The ports that a reset holds
idle are low from the first edge of their clock that samples the reset
low, because every one of them is driven from a register. Data registers whose content
is qualified by a cleared valid bit, SRAM contents and the trace bus data
registers are not cleared.

=================== ====== ======================== ==============================
Reset               Clock  Minimum length           Ports held idle while asserted
=================== ====== ======================== ==============================
``rst_n``           clk    8 ``clk`` cycles          ``in_ready``, ``m_axis_tvalid``,
                                                     ``trc_out_valid``
``s_axil_aresetn``  aclk   4 ``aclk`` cycles         ``s_axil_awready``,
                                                     ``s_axil_wready``,
                                                     ``s_axil_bvalid``,
                                                     ``s_axil_arready``,
                                                     ``s_axil_rvalid``
=================== ====== ======================== ==============================

``rst_n`` is registered twice at the top before it reaches the engines,
and once more inside each engine, so the core logic leaves reset up to
three cycles after ``rst_n`` rises. ``in_ready`` is low while any of these
stages is asserted. The minimum length of 8 cycles covers these three
stages, the packer's SRAM read pipeline and the stream port.

A core reset alone drops every well in flight, empties the dispatcher's
table, the engines, the packer queue and the trace stations, and clears
the performance and error counters. The register file keeps its contents,
and AXI4-Lite transfers continue. A counter or ``STATUS`` read returns
zero when the ``clk`` edge before the ``aclk`` edge that accepts its
address sampled ``rst_n`` low.

An AXI4-Lite reset alone returns every register to its reset value and
abandons any transfer in progress. The core continues. Each engine
latches the configuration when it takes a well (section 7.1), so wells
that are open or still being finished keep the configuration that they
started with, and wells that open during or after the reset take the
reset values. With the reset value of
``ADAPTER_LEN`` (zero) no adapter is found, so every well opened then is
a single subread.

Both resets together, each at least its minimum length, return the block
to its reset state from any state. After ``rst_n`` rises, ``in_ready``
rises within four ``clk`` cycles. After ``s_axil_aresetn`` rises, the
AXI4-Lite ready outputs rise in the first ``aclk`` cycle, and a transfer
offered in that cycle completes normally.

3. Ports
========

3.1 Top-level ports
-------------------

The top-level ports are grouped by the die edge on which they are placed.

=============================== ====== ===== ===== =========================================
Port                            Dir    Width Edge  Function
=============================== ====== ===== ===== =========================================
``clk``                         in     1     north Core clock
``aclk``                        in     1     north AXI4-Lite clock
``rst_n``                       in     1     north Core reset, active low
``s_axil_aresetn``              in     1     north AXI4-Lite reset, active low
``in_valid``                    in     1     west  Ingress beat valid
``in_ready``                    out    1     west  Ingress beat accepted
``in_data``                     in     64    west  Ingress beat (section 4.1)
``trc_in_valid``                in     1     west  Trace bus valid
``trc_in_data``                 in     256   west  Trace bus data
``trc_out_valid``               out    1     east  Trace bus valid, two cycles later
``trc_out_data``                out    256   east  Trace bus data, two cycles later
``m_axis_tvalid``               out    1     east  Stream beat valid
``m_axis_tready``               in     1     east  Stream beat accepted
``m_axis_tdata``                out    256   east  Two 128-bit records
``m_axis_tkeep``                out    32    east  Byte enables, ``0000ffff`` on a half beat
``m_axis_tlast``                out    1     east  Last beat of a packet
``s_axil_awvalid``, ``awready`` in/out 1     north Write address handshake
``s_axil_awaddr``               in     12    north Write byte address
``s_axil_wvalid``, ``wready``   in/out 1     north Write data handshake
``s_axil_wdata``                in     32    north Write data
``s_axil_wstrb``                in     4     north Write byte strobes
``s_axil_bvalid``, ``bready``   out/in 1     north Write response handshake
``s_axil_bresp``                out    2     north Always OKAY (0)
``s_axil_arvalid``, ``arready`` in/out 1     north Read address handshake
``s_axil_araddr``               in     12    north Read byte address
``s_axil_rvalid``, ``rready``   out/in 1     north Read data handshake
``s_axil_rdata``                out    32    north Read data
``s_axil_rresp``                out    2     north Always OKAY (0)
``scan_en``                     in     1     north Scan shift enable
``scan_in``                     in     19    north Scan chain inputs
``scan_out``                    out    19    north Scan chain outputs
=============================== ====== ===== ===== =========================================

Scan chains 0 to 15 are the partitions' chains (chain ``4e + c`` is chain
``c`` of engine ``e``), chains 16 and 17 hold the top's ``clk`` registers
and chain 18 its ``aclk`` registers. The scan outputs of chains 16 to 18
are driven low in the RTL and connected when the chains are stitched.

Each partition chain passes one top register on its way in
(``scan_in_stage``) and one on its way out (``scan_out_stage``). Both are
plain ``clk`` registers without reset, placed in the spine beside the
partition's pins, so chains 0 to 15 are two registers longer than the
partition's own chains. Unlike the scan flops, the stages do not invert. The stages exist because the scan pins lie on
the north edge over the partitions, where no buffer can stand, and the
scan flop's serial input is timed in the functional mode as well. The
partition's scan pins then need only a third of the period at the top.

3.2 Partition ports
-------------------

Each ``fold_engine`` instance has the following ports.

====================== ===== ===== ============================================
Port                   Dir   Width Function
====================== ===== ===== ============================================
``clk``                in    1     Core clock
``rst_n``              in    1     Core reset, registered once inside
``beat_valid``         in    1     Beat valid
``beat_ready``         out   1     Beat accepted, low in reset
``beat_data``          in    64    Beat, as on ``in_data``
``rec_valid``          out   1     Record valid
``rec_ready``          in    1     Record accepted
``rec_data``           out   128   Record (section 4.3)
``rec_last``           out   1     Last record of a packet
``cfg_adapter``        in    96    Adapter bases, base ``b`` in bits ``2b+1:2b``
``cfg_adapter_len``    in    6     Adapter length, 0 disables matching
``cfg_adapter_limit``  in    4     Largest edit distance of a hit
``cfg_spare``          in    16    Spare configuration bits, tied low at the top
``evt_busy``           out   1     Engine holds a well anywhere in its pipeline
``evt_calls``          out   2     Calls accepted this cycle (0, 1 or 2)
``evt_pass``           out   1     A pass finished its last walk
``evt_well``           out   1     A well's last packet was taken
``scan_en``            in    1     Scan shift enable
``scan_in``            in    4     Scan chain inputs
``scan_out``           out   4     Scan chain outputs, driven low in the RTL
====================== ===== ===== ============================================

An engine raises ``rec_valid`` for the first record of a packet only when
it holds the whole packet. It then completes the packet without waiting
for any input other than ``rec_ready``. ``rec_valid`` may drop between
records of a packet.

4. Formats
==========

4.1 Ingress beat
----------------

An ingress beat carries one or two calls of one well. A call is 17 bits.

======== ===== ============================================================
Bits     Width Field
======== ===== ============================================================
16:0     17    Call 0 (always valid)
33:17    17    Call 1
34       1     Call 1 valid
35       1     Start of read: the first beat of a well
36       1     End of read: the last beat of a well
63:37    27    Well tag
======== ===== ============================================================

Within a call, bits 1:0 hold the base (0 A, 1 C, 2 G, 3 T), bits 8:2
the pulse width and bits 16:9 the interpulse duration. Call 0 precedes
call 1 in the read. A beat may carry both start and end of read.

4.2 Stream beat
---------------

A stream beat carries two 128-bit records, the earlier one in bits
127:0. A packet starts at a beat boundary and ends on the beat with
``m_axis_tlast``. A packet with an odd number of records ends with a half
beat whose ``m_axis_tkeep`` is ``0000ffff`` and whose bits 255:128 are
zero. Every other beat has ``m_axis_tkeep`` all ones.

4.3 Records
-----------

Every record is 128 bits and carries its type in bits 127:124. Unlisted
bits are zero.

The header record opens every packet.

======== ===== ============================================================
Bits     Width Field
======== ===== ============================================================
26:0     27    Well tag
27       1     Cut: 0 for a folded well, 1 for a cut-subread piece
28       1     Last packet of the well
39:29    11    Piece number, from 0 in each well, wrapping (0 for a folded
               well)
51:40    12    Records that follow the header in this packet
63:52    12    Template length m (folded), calls in this piece (cut)
71:64    8     Passes folded, saturating at 255 (folded); subread index,
               from 0 over the subreads that have calls, saturating at
               255 (cut)
87:72    16    Sum of the window edit distances of the well, saturating
               at 65,535 (folded); zero (cut)
127:124  4     Type ``a``
======== ===== ============================================================

A consensus record gives up to four consecutive template positions, from
position j on. Slot s (0 to 3) holds position j + s in bits ``25s+24:25s``.

======== ===== ============================================================
Bits     Width Field
======== ===== ============================================================
24:0     25    Slot 0, position j
49:25    25    Slot 1, position j + 1, or zero
74:50    25    Slot 2, position j + 2, or zero
99:75    25    Slot 3, position j + 3, or zero
111:100  12    First template position j, a multiple of 4
114:112  3     Number of positions, 1 to 4
127:124  4     Type ``1``
======== ===== ============================================================

Each slot holds the following fields, at bit offsets within the slot.

======== ===== ============================================================
Bits     Width Field
======== ===== ============================================================
1:0      2     Majority base
7:2      6     Quality
14:8     7     Mean pulse width
22:15    8     Mean interpulse duration
23       1     Insertion flag
24       1     Deletion flag
======== ===== ============================================================

A call record carries up to four calls of a cut subread, in read order.

======== ===== ============================================================
Bits     Width Field
======== ===== ============================================================
16:0     17    First call
33:17    17    Second call, or zero
50:34    17    Third call, or zero
67:51    17    Fourth call, or zero
70:68    3     Number of calls, 1 to 4
127:124  4     Type ``2``
======== ===== ============================================================

5. Top-level operation
======================

5.1 Ingress and dispatch
------------------------

The dispatcher keeps a table of at most four open wells, each entry
holding a well tag and its engine. A well opens with its start-of-read
beat and closes with its end-of-read beat. The upstream contract is that
at most four wells are open at once.

A start-of-read beat whose tag is not open takes the lowest-numbered
engine that has no open well, and is routed there. A beat without start of
read whose tag is open is routed to that well's engine. Beats of one well
reach its engine in link order. The link stalls only when the engine that
a beat is routed to does not accept it.

The following protocol errors are dropped in one cycle each, without
stalling the link, and each is counted by its own counter.

=========================== ==================================================
Error                       Beat
=========================== ==================================================
Fifth well                  Start of read with four wells open
Repeated start of read      Start of read whose tag is already open
Well not open               A beat without start of read whose tag is not open
=========================== ==================================================

The beats that follow a dropped fifth well's start of read are counted as
well-not-open errors. A start of read whose tag is open is a repeated start of read,
even while four wells are open.

5.2 Packer and stream
---------------------

The packer grants one engine at a time, in round-robin order from the
engine after the last one granted (engine 0 first after a core reset),
among the engines whose ``rec_valid`` is high. It holds the grant until the engine's ``rec_last`` record is
taken. Packets of one engine leave in the order in which the engine
finished its wells. The order of packets from different engines is free.

The packer writes its beats to a queue of two 256x256 SRAMs, even beats
in one bank and odd beats in the other, with a one-beat staging register
for a bank conflict, so that one write and one read proceed in every
cycle. The stream port registers the queue's head onto ``m_axis_*``.

5.3 Trace bus
-------------

The trace bus passes through two register stations. A value present on
``trc_in_valid`` and ``trc_in_data`` at a rising edge of ``clk`` is driven
on ``trc_out_valid`` and ``trc_out_data`` after the next rising edge, so
that the downstream receiver captures it two cycles after it was
captured here. The first station's data registers load every cycle, so
that no clock gate takes its enable from a port. The second station's
load only when the first station's valid register is set (through a
clock gate), so ``trc_out_data`` holds the last valid value while
``trc_out_valid`` is low. A core reset clears both valid stages.
The data registers are not reset and may load during a core reset,
including its first cycle, so ``trc_out_data`` is defined again from the
first valid value after it.

6. Registers
============

The register file is an AXI4-Lite slave on ``aclk`` with a 12-bit byte
address and 32-bit registers. Byte strobes are honoured on read-write
registers. Unmapped addresses read as zero, writes to them are ignored,
and every response is OKAY.

6.1 Register map
----------------

The following table gives each register.

======= ===================== ==== ==============================================
Offset  Name                  Type Contents
======= ===================== ==== ==============================================
0x000   ``ID``                RO   ``0x43435301``
0x004   ``CONTROL``           WO   [0] write 1 to clear every counter
0x008   ``STATUS``            RO   [3:0] engine busy, [7:4] engine has an open
                                   well, [11:8] number of open wells
0x00c   ``ENGINE_CFG``        RW   [5:0] ``ADAPTER_LEN``, [11:8]
                                   ``ADAPTER_LIMIT``, [31:16] reserved
0x010   ``ADAPTER0``          RW   Adapter bases 0 to 15
0x014   ``ADAPTER1``          RW   Adapter bases 16 to 31
0x018   ``ADAPTER2``          RW   Adapter bases 32 to 47
0x020   ``ERR_FIFTH_WELL``    RO   Fifth-well errors
0x024   ``ERR_REPEATED_SOR``  RO   Repeated start-of-read errors
0x028   ``ERR_NOT_OPEN``      RO   Well-not-open errors
0x100   ``ENG0_BUSY``         RO   Cycles in which engine 0 was busy
0x104   ``ENG0_CALLS``        RO   Calls accepted by engine 0
0x108   ``ENG0_PASSES``       RO   Passes folded by engine 0
0x10c   ``ENG0_WELLS``        RO   Wells emitted by engine 0
0x110   ``ENG1_*``            RO   As engine 0, for engine 1 (to 0x11c)
0x120   ``ENG2_*``            RO   As engine 0, for engine 2 (to 0x12c)
0x130   ``ENG3_*``            RO   As engine 0, for engine 3 (to 0x13c)
======= ===================== ==== ==============================================

Every read-write register resets to zero. Bits [31:16] of
``ENGINE_CFG`` are reserved for a later limit: they read as zero and
writes to them are ignored. Its bits [7:6] and [15:12] are unused, read as
zero and ignore writes. ``CONTROL`` reads as zero, and a write clears the
counters only when ``s_axil_wstrb[0]`` is set. The two low address bits
are ignored. Adapter base ``b`` lies in bits ``2b+1:2b``
of ``ADAPTER0`` to ``ADAPTER2`` taken as one 96-bit value. An
``ADAPTER_LEN`` above 48 acts as 48.

The counters are 32 bits wide, run on ``clk`` and wrap. A read of a
counter or of ``STATUS`` returns the value that it holds just before the
``aclk`` edge on which the read address is accepted. A clear holds every
counter at zero in the two ``clk`` cycles of the ``aclk`` cycle that
follows the write's acceptance, so events in those two cycles are not
counted.

``STATUS`` bits 11:4 follow the dispatcher's table, which takes a beat
from the ingress port's two-beat buffer at the ``clk`` edge after the
link accepts it. A read whose address is accepted at an ``aclk`` edge
therefore reflects every beat that the link accepted at or before the
second ``clk`` edge before that edge. A beat that waits behind a stalled
engine stays in the buffer, so at most the last two beats that the link
accepted can be missing from a read for as long as the stall lasts. The
link accepts no further beat while both entries are held.

6.2 Concurrent accesses
-----------------------

The register file serves one transfer at a time. When a write (address
and data both valid) and a read are both waiting, the read is served
first. A read of a register that a write updates returns the value
before the write if the read is served first, and the new value
otherwise. A configuration write takes effect on the ``cfg_*`` bus at the
``aclk`` edge that follows its acceptance. An engine that accepts a
start-of-read beat from two ``clk`` cycles before to two ``clk`` cycles
after that edge may latch either the old or the new value.

7. Fold engine
==============

7.1 Wells, subreads and passes
------------------------------

An engine takes one well at a time at its input. It takes the next well
as soon as the previous well's end-of-read beat is in, so that its front
end fills the pass buffer while its back end finishes the previous well.
The engine latches ``cfg_*`` one cycle after it accepts a well's
start-of-read beat, and the well keeps that configuration until its last record has been
emitted. The front end takes its copy when it starts the well, after the
previous well has left the adapter matcher. The back end takes its own
copy when it starts the well, so that a later well's latch never changes
a well that the back end is still finishing. In the frozen design the back
end reads no configuration field, so its copy will hold only the limit of
the late change (section 8).

The calls of a well, in order, form its read. The adapter matcher (section
7.2) finds adapter hits in the read. Each hit at read position ``h``
(0-based) ends a subread at position ``h - L`` (L the adapter length) and
starts the next one at ``h + 1``. The end of read ends the last subread.
A subread with no calls is dropped and is not a pass.

The pass buffer stores the calls of a well two per word in read order,
whatever the beats that carried them, and keeps only the calls that the
template or a pass uses: the calls of an adapter copy are removed once
its hit is decided, and the dropped rest of a capped pass is never
stored. It holds 512 calls. The band needs
at most the rows of its own window (256), the rows that its cells hold
beyond the path (W-1) and the calls held back by the release delay
(``L + LIMIT``, at most 63), 382 calls in all, so the band can always
finish a window once the walker has finished the window before it.

The first subread of a well that has calls is its template, of m calls. If m is more
than 2,048 the well is a cut-subread well (section 7.8). Otherwise each
later subread is a pass, and is aligned to the template (sections 7.3 to
7.6). Pass numbers q count from 0 for the template. A pass is aligned to
the template as read forward when q is even, and to its reverse
complement when q is odd. Each pass adds 1 to q, except a capped pass
(below). Only the parity of q selects the strand.

======== ======================================================================
Pass     Rule
======== ======================================================================
Closed   Ended by an adapter hit. Aligned end to end: from (0, 0) to (n, m).
Capped   More than ``floor(3m/2)`` calls. Only its first ``floor(3m/2)``
         calls are aligned, as a closed pass, and the rest is dropped. With
         c the calls of the whole subread, the dropped rest included, it
         adds ``k = max(2, floor((2c + 3L + m) / (2(m + L))))`` to q, the
         nearest whole number of inserts with their adapters that it holds
         (halves rounded up). It counts as one pass folded in the header
         and on ``evt_pass``.
Open     Ended by the end of read, with at most ``floor(3m/2)`` calls. Its
         alignment ends at its last call with a free template end
         (section 7.4).
======== ======================================================================

A capped pass holds adapters that the matcher missed. For example, with m
= 400 and L = 45, a subread of 1,290 calls holds three inserts and adds 3
to q, so the next pass is aligned forward.

**Restart.** A template that holds a missed adapter is about twice as long
as the insert, and its first full pass is then much shorter than the
template. If pass 1 is closed and has fewer than ``floor(2m/3)`` calls, the
well restarts its fold. The template and pass 1 are dropped, with every
record update that pass 1 has made, and the fold continues as if the read
began with the next subread that has calls. That subread becomes the
template (q = 0), and if it has more than 2,048 calls only its first 2,048
are kept, the rest being dropped like the rest of a capped pass, so a
restart never makes a cut-subread well. The header's template length,
pass count and distance sum count only what is folded after the restart,
and pass 1 gives no ``evt_pass``. The rule applies again to the new
template and its own pass 1, so a well can restart more than once. If no
subread with calls follows pass 1, the well is emitted as a well with no
subread that has calls (section 7.7).

Each template position j (0 to m-1) has a 64-bit record. The template's
own call at j gives the record's initial value.

======== ===== ============================================================
Bits     Width Field
======== ===== ============================================================
5:0      6     Count of A
11:6     6     Count of C
17:12    6     Count of G
23:18    6     Count of T
28:24    5     Insertion count
33:29    5     Deletion count
46:34    13    Sum of pulse widths
60:47    14    Sum of interpulse durations
63:61    3     Zero
======== ===== ============================================================

The initial record of position j has a count of one for the template's
base, the template call's pulse width and interpulse duration as sums,
and zero insertions and deletions.

7.2 Adapter matcher
-------------------

The adapter is the pattern ``P = p_0 .. p_{L-1}`` of ``L =
min(ADAPTER_LEN, 48)`` bases. When L is zero no hit is ever found. For
each read position e, ``D(e)`` is the smallest edit distance between P
and any substring of the read that ends at e (the empty substring
included, at distance L). The matcher computes ``D(e)`` for one base per
cycle with a bit-parallel column of L bits (Myers' method), over the
whole read of the well.

A candidate opens at the first position ``e0`` at which ``D(e0) <= LIMIT``
(``ADAPTER_LIMIT``) and no suppression holds. The hit ``h`` is the
position in ``e0`` to ``e0 + LIMIT`` with the smallest ``D``, the earliest
on a tie. Positions up to and including ``max(h + L, e0 + LIMIT)`` are
then suppressed. If the read ends before ``e0 + LIMIT``, the hit is chosen
among the positions that exist.

A call enters an alignment only when it is more than ``L + LIMIT``
positions behind the matcher, or when the read has ended, so that its
subread is known when it is used.

7.3 Band
--------

A pass of n calls ``r_1 .. r_n`` is aligned to the template bases ``t_1 ..
t_m`` (1-based here), where for an odd pass ``t_j`` is the complement of
the forward template's base ``m - j`` (0-based). The edit-distance matrix
``S(i, j)`` is indexed by read row i (0 to n) and template column j (0 to
m). A cell ``(i, j)`` is valid when ``0 <= i <= n`` and ``0 <= j <= m``.

The band holds W cells of one anti-diagonal ``d = i + j``. Its top row
``top(d)`` places cell k (0 to W-1) at ``i = top(d) + k``, ``j = d -
top(d) - k``. Cell 0 is the upper-right end and cell W-1 the lower-left
end of the band. Scores are 9-bit values from 0 to 510, and 511 stands for
an unreachable cell (INF). Every sum is limited to INF.

**Restart.** The band starts from a single seed cell with score 0. Every
other cell of the seed's anti-diagonal, and every cell of the
anti-diagonal before it, is INF. At a pass origin the seed is (0, 0) in
cell W-1, so ``top(0) = -(W-1)``. At a window restart (section 7.5) the
seed is the pick of the previous window, in the cell and band position
that it had there.

**Step.** Each step computes anti-diagonal ``d+1`` from ``d`` and ``d-1``.
The shift is either right (``top(d+1) = top(d)``) or down (``top(d+1) =
top(d) + 1``). It is decided from the end scores ``U = S`` of cell 0 and
``E = S`` of cell W-1 on anti-diagonal d:

1. down is preferred if ``E < U``, right if ``U < E``; on a tie, down on
   odd steps and right on even steps, counting the first step after each
   restart as step 0;
2. down is allowed only if ``top(d) + 1 <= n``;
3. right is allowed only if ``d + 1 - top(d) - (W-1) <= m``;
4. if the preferred shift is not allowed, the other is taken.

Rule 2 is always met while the pass's end is not yet known, because the
band steps only when every row that it holds is either present or known
to lie beyond the pass.

For each cell ``(i, j)`` of anti-diagonal ``d+1``: an invalid cell is
INF. Otherwise three candidates are formed, each INF where its source is
not in the band:

* diagonal: ``S(i-1, j-1)`` on ``d-1``, plus 1 if ``r_i != t_j`` (only
  for ``i >= 1`` and ``j >= 1``);
* up: ``S(i-1, j)`` on d, plus 1;
* left: ``S(i, j-1)`` on d, plus 1.

The score is the smallest candidate. The cell's two-bit traceback pointer
names the candidate that gave it, and is ``none`` when the score is INF.
On a tie an even pass takes up, then left, then diagonal, and an odd pass
takes diagonal, then up, then left. Within a window, both strands then
place an indel in a run of equal bases at the same forward template
position. Where a window boundary falls within a few steps of the run, the
window's pick (section 7.5) can end the path at another cell, and the two
strands can then book the indel at different positions.

============ ======== =============================
Pointer      Code     Move into the cell
============ ======== =============================
none         0        No move (INF or seed)
diagonal     1        Read call i against column j
up           2        Insertion of read call i
left         3        Deletion of template column j
============ ======== =============================

Each step writes one traceback word: the pointer of cell k in bits
``2k+1:2k``, the other bits zero. The end step of a closed or capped pass
also holds its end cell's score in bits 127:119, which the walker hands on
as the score of the segment that starts there (section 7.5). The step also
keeps its shift (one bit) for the walker.

7.4 Pass ends
-------------

A closed or capped pass ends on the step that computes anti-diagonal
``n + m``. Its end cell is ``(n, m)``, which rules 2 and 3 keep in the
band.

An open pass ends on the first step that computes anti-diagonal ``d+1``
whose row-n cell has a finite score no greater than every score that the
band holds for anti-diagonals d and ``d+1`` (after a restart, the seed's
anti-diagonal counts as d), or else on the step whose row-n cell has ``j =
m``. Its end cell is that row-n cell. Two anti-diagonals are compared
because a match moves two anti-diagonals at once.

The next pass of the well starts on the step after the end step, from
its own origin. Steps of consecutive passes follow each other in the same
window without a gap.

7.5 Windows
-----------

A window is 256 consecutive steps, numbered 0 to 255, writing traceback
words 0 to 255 of one traceback SRAM. The two SRAMs alternate between
windows. A window ends after step 255, or after the end step of the
well's last pass, whichever is first.

If the pass of a window's last step continues past the window, the window
has a pick: the cell with the lowest score among the cells of the
window's last two steps that belong to that pass, the later step first on
a tie, and then the lower cell index. The next window's band restarts
from the pick (section 7.3). If the pick lies on step 254, the band of step
255 is dropped and recomputed from the restart. If the pass of step 255
began on step 255, the window has no pick: step 255 is dropped, and the
next window starts that pass again from its origin.

A segment is the part of one pass's path inside one window. It runs
back from the window's pick, or from a pass end cell in the window, to the
window's seed or to its pass's origin, and its score is the score of the
cell that it starts from, counted from the segment's own start at 0. The
window's edit distance is the sum of its segments' scores. It never
exceeds 256, because a score grows by at most one per step.

7.6 Walker
----------

The walker follows each finished window's path backwards, reading the
window's words in descending order, one per cycle. It starts at the
window's pick, or at the end cell of the window's last pass if the window
has no pick. From each cell it moves to the source that the cell's
pointer names: diagonal to ``(i-1, j-1)``, up to ``(i-1, j)`` and left to
``(i, j-1)``. A segment ends when the walk reaches the window's seed or its
pass's origin. When the walk reaches the end step of an earlier pass in
the window, it starts a new segment at that pass's end cell. Consecutive
windows' walks therefore join exactly, and no cell is booked twice.

Every move into a cell ``(i, j)`` with ``1 <= j <= m`` books one update on
the record of template position ``p(j) = j - 1`` for an even pass and ``p(j)
= m - j`` for an odd pass, except that an insertion on an odd pass goes to
``m - j - 1``, the forward position before the inserted call:

============ =================================================================
Move         Update of record p(j)
============ =================================================================
diagonal     Count of the read's base (complemented for an odd pass) plus 1;
             the read call's pulse width and interpulse duration added to
             the sums
up           Insertion count plus 1, only if ``j <= m - 1``
left         Deletion count plus 1
============ =================================================================

A move into a cell with ``j = 0`` books nothing, and neither does an
insertion at ``j = m``, so nothing past either end of the template is
folded. The seed and the origin are not booked.

**Saturation.** Let N be the sum of the four base counts. If an update
would make N more than 63, the insertion count more than 31 or the
deletion count more than 31, every field of the record is halved and the
update is then applied to the halved record, in one write. Counts are
rounded up and sums down, so a sum never exceeds its field's largest
value times N, and the means stay within their fields.

7.7 Emitter
-----------

After the last walk of a folded well, the emitter sends one packet: the
header and then ``ceil(m/4)`` consensus records, which give positions 0 to
m-1 in order, four to a record, the last record holding the rest. For each
position, with base counts ``c_A .. c_T``, ``N`` their sum and ``c_max``
the largest count:

============== =================================================================
Field          Value
============== =================================================================
Majority base  The base with the largest count, the lowest code on a tie
Quality        ``max(0, 2 c_max - N)``
Mean pulse     ``floor(sum of pulse widths / N)``, zero when N is zero
width
Mean IPD       ``floor(sum of interpulse durations / N)``, zero when N is zero
Insertion flag ``2 x insertions > N``
Deletion flag  ``2 x deletions > N``
============== =================================================================

The header of a folded well has cut 0, last 1, piece 0, ``ceil(m/4)``
records, the template length m, the number of passes aligned (template
excluded) and the sum of the window edit distances of the well.

A well whose template is the only subread emits the consensus of its
initial records. A well with no subread that has calls (every call lies in
adapters) emits a header with m equal to zero and no consensus records.

7.8 Cut-subread wells
---------------------

A well whose first subread has more than 2,048 calls is not folded. Each
of its subreads, the first included, leaves in read order with the
adapters removed, in pieces of 1,024 calls counted from the subread's
start, the last piece holding the rest. A piece never spans two subreads,
and no pass is capped. Each piece is one packet: a header (cut 1, the
piece number from 0 within the well, the number of call records, the
number of calls, the subread index and last set on the well's final piece)
and its calls packed four to a call record.

The first 2,048 calls of the first subread are emitted from the records
that hold them. The rest are staged in the record SRAMs, which such a
well leaves free, before they are emitted.

8. Late change
==============

The late change adds a limit on the edit distance of a segment (section
7.5). A segment whose score exceeds the limit books no record updates, and
the other segments of its window book as before. Each segment is judged by
its own score, so a noisy pass end never drops the clean start of the next
pass in the same window, nor the reverse. The dropped segment's score is
still added to the header's distance sum, and its pass still counts in the
header and on ``evt_pass``.

The limit is the field ``DISTANCE_LIMIT`` in ``ENGINE_CFG[31:16]``. A
limit of zero means no limit. A segment scores at most 256 (section 7.5),
so a limit of 256 or more drops nothing either.

In the frozen design the field is reserved and ``cfg_spare`` is tied low
(section 6.1), so the frozen design behaves exactly as the changed design
with the limit at zero. The frozen design already carries each segment's
score to the record accumulator in an item ahead of the segment's first
update, and forms the header's sum there. The change is applied to a copy
of the frozen RTL by ``make eco-rtl``.

8.1 Limit of a well
-------------------

The limit travels with its well from the configuration latch to the
record accumulator. The following table gives the registers that hold it
in the changed design.

================ ================= ======= ===========================================
Copy             Unit              Bits    Loaded
================ ================= ======= ===========================================
Field            Register file     16      By an AXI4-Lite write, on ``cfg_spare`` at
                                           the next ``aclk`` edge
Well latch       Beat queue        8       At the ``clk`` edge after the one that
                                           accepts the well's start of read, with the
                                           rest of ``cfg_*``
Well queue       Front control     2 x 8   With the well's tag, one edge after the
                                           front end takes the latched configuration
Fold             Front control     8       When the control starts to fold the well
Pass             Band              8       When the band accepts each pass
Window           Walker            8       When the walker takes each window
================ ================= ======= ===========================================

The latch keeps the limit in eight bits, and a field value of 256 or more
is kept as zero, which gives the same result. The beat queue accepts no
start of read until the front end has taken the latched configuration, so
the next well's latch comes at least two edges after the well queue has
read it. The control offers a well's end while it may already fold the
next well, so the band takes the limit with passes only. The walker's copy
therefore changes at the first window of each well, and a later well's
latch never changes the limit of a well that is still being walked.

8.2 Gate
--------

The accumulator compares each segment item's score with the walker's
copy in the cycle in which it accepts the item, and keeps the outcome in
one flag. While the flag is set, each update of the segment is accepted
from the walker in the cycle in which it is offered, as in the frozen
design, and is discarded before the accumulator's update queue, so it
reads and writes no record. The segment item itself enters the queue and
adds its score to the header's sum. The walker's timing does not change,
and the change adds no cycle to a window.

A write of ``ENGINE_CFG`` reaches the engines at the ``aclk`` edge that
follows its acceptance, as the other fields do, and the rule of section
6.2 for a start of read near that edge applies to the limit too. A well
keeps the limit that it latched until its last segment is walked.

8.3 Reset
---------

``DISTANCE_LIMIT`` resets to zero with ``s_axil_aresetn``. An AXI4-Lite
reset alone leaves the limit of every well that has already latched it,
and wells that open from the reset on have no limit. The engine's copies
are data registers without a reset, like the other configuration copies.
A core reset drops every well that holds them, and each copy is loaded
before a segment of a new well uses it. The gate's flag has no reset
either, because every window's first item is a segment item, which sets
the flag before any update is judged.

9. Known limits
===============

The following limits of the folding rules are accepted as they stand.

================================= ==============================================
Case                              Outcome
================================= ==============================================
A partial first subread           The template is shorter than the insert, so
                                  full passes exceed ``floor(3m/2)`` and are
                                  capped, and each adds at least 2 to q, which
                                  shifts their strand order.
Adapter copies with indels        The subread ends ``L`` calls before the hit,
                                  so an adapter that lost or gained a base moves
                                  the subread's end by one call.
================================= ==============================================
