.. ==========================================================================
.. interface.rst: ports, registers and handshakes of the read folder
.. ==========================================================================

=====================================
Monsaraz-CCS read folder interfaces
=====================================

1. Design
=========

``ccs_top`` has four interfaces of its own (ingress, stream out, AXI4-Lite
control and scan) and carries the sensor-trace bus through two register
stations. Inside, each of the four ``fold_engine`` instances has the same
partition port. Every signal is sampled and driven on the rising edge of
its clock, and no input is asynchronous. References of the form
*specification 5.1* point to the numbered sections of *Monsaraz-CCS
circular-consensus read folder*, which defines the function behind these
ports.

1.1 Clocks
----------

The following table gives the clock of every port.

=============== =========== ==============================================
Clock           Period (ns) Ports timed against it
=============== =========== ==============================================
``clk``         0.909       ``in_*``, ``m_axis_*``, ``trc_*``, ``rst_n``,
                            every partition port
``aclk``        1.818       ``s_axil_*``, ``s_axil_aresetn``
both, in shift  10.0        ``scan_*``, with ``scan_en`` high
=============== =========== ==============================================

``aclk`` rises together with every second rising edge of ``clk``. Signals
between the two domains are timed as synchronous paths and need no
handshake.

2. Top-level ports
==================

The column *In reset* gives the value of an output while the reset of its
domain is asserted (section 4). A dash marks an input or an output whose
value is not defined then.

2.1 Clocks, resets and scan
---------------------------

The following table lists the clock, reset and scan ports, all on the
north edge.

=================== ===== ===== ======== ===================================
Port                Dir   Width In reset Function
=================== ===== ===== ======== ===================================
``clk``             in    1     \-       Core clock
``aclk``            in    1     \-       AXI4-Lite clock
``rst_n``           in    1     \-       Core reset, active low
``s_axil_aresetn``  in    1     \-       AXI4-Lite reset, active low
``scan_en``         in    1     \-       Scan shift enable, low in use
``scan_in``         in    19    \-       Scan chain inputs
``scan_out``        out   19    \-       Scan chain outputs
=================== ===== ===== ======== ===================================

The chains and their numbering are given in *Monsaraz-CCS read folder
integration notes*, section 9.

2.2 Ingress
-----------

The following table lists the ingress ports, on the west edge.

============== ===== ===== ======== ========================================
Port           Dir   Width In reset Function
============== ===== ===== ======== ========================================
``in_valid``   in    1     \-       Beat valid
``in_ready``   out   1     low      Beat accepted
``in_data``    in    64    \-       Beat
============== ===== ===== ======== ========================================

A beat is transferred at each ``clk`` edge at which ``in_valid`` and
``in_ready`` are both high, and the sender keeps ``in_valid`` and
``in_data`` steady until then, as in AXI4-Stream. A beat carries one or two
calls of one well, laid out as the following table shows.

======== ===== ==============================================================
Bits     Width Field
======== ===== ==============================================================
16:0     17    Call 0, always valid
33:17    17    Call 1
34       1     Call 1 valid
35       1     Start of read (first beat of a well)
36       1     End of read (last beat of a well)
63:37    27    Well tag
======== ===== ==============================================================

Within a call, bits 1:0 hold the base (0 A, 1 C, 2 G, 3 T), bits 8:2 the
pulse width and bits 16:9 the interpulse duration. Call 0 precedes call 1
in the read, and a beat may carry both start and end of read.

The upstream contract allows at most four open wells. Beats that break it
are accepted and dropped in one cycle each, without stalling the link
(section 6). The link stalls only when the engine that a valid beat is
routed to does not accept it, and no later beat passes that beat.

2.3 Stream out
--------------

The following table lists the stream ports, on the east edge.

=================== ===== ===== ======== ===================================
Port                Dir   Width In reset Function
=================== ===== ===== ======== ===================================
``m_axis_tvalid``   out   1     low      Beat valid
``m_axis_tready``   in    1     \-       Beat accepted
``m_axis_tdata``    out   256   \-       Two 128-bit records
``m_axis_tkeep``    out   32    \-       Byte enables
``m_axis_tlast``    out   1     \-       Last beat of a packet
=================== ===== ===== ======== ===================================

The port follows AXI4-Stream. A beat holds two records, the earlier one in
bits 127:0. A packet starts on a beat boundary, opens with a header record
and ends on the beat with ``m_axis_tlast``. A packet with an odd number of
records ends with a half beat whose ``m_axis_tkeep`` is ``0000ffff`` and
whose bits 255:128 are zero. Every other beat has ``m_axis_tkeep`` all
ones. The record formats are those of specification 4.3.

A folded well leaves as one packet of ``ceil(m/4) + 1`` records, its
consensus records giving four template positions each, or as a bare
header when no subread has calls (m is then zero). A cut-subread well
leaves as pieces of at most 1,024 calls, each a packet of at most 257
records. Packets of one engine leave in the order in which that engine
finished its wells, and the order of packets from different engines is
free.

A core reset can cut a packet in progress. The receiver then sees a packet
without ``m_axis_tlast``, and the next packet after the reset starts with a
header.

2.4 Trace bus
-------------

The following table lists the trace bus ports. The inputs are on the west
edge and the outputs on the east edge.

=================== ===== ===== ======== ===================================
Port                Dir   Width In reset Function
=================== ===== ===== ======== ===================================
``trc_in_valid``    in    1     \-       Sample valid
``trc_in_data``     in    256   \-       Sample
``trc_out_valid``   out   1     low      Sample valid
``trc_out_data``    out   256   \-       Sample
=================== ===== ===== ======== ===================================

The bus has no ready. A sample captured at ``clk`` edge E is driven on
``trc_out_*`` after edge E+1, so the receiver captures it at E+2, exactly
two cycles later. ``trc_out_data`` holds the last valid sample while
``trc_out_valid`` is low. A core reset clears both valid stages, so a
sample is passed only when ``rst_n`` is high at both E and E+1. The data
registers are not reset and may load during a core reset, so
``trc_out_data`` is defined again from the first valid sample after it.

2.5 AXI4-Lite
-------------

The following table lists the control ports, on the north edge.

=================== ===== ===== ======== ===================================
Port                Dir   Width In reset Function
=================== ===== ===== ======== ===================================
``s_axil_awvalid``  in    1     \-       Write address valid
``s_axil_awready``  out   1     low      Write address accepted
``s_axil_awaddr``   in    12    \-       Write byte address
``s_axil_wvalid``   in    1     \-       Write data valid
``s_axil_wready``   out   1     low      Write data accepted
``s_axil_wdata``    in    32    \-       Write data
``s_axil_wstrb``    in    4     \-       Write byte strobes
``s_axil_bvalid``   out   1     low      Write response valid
``s_axil_bready``   in    1     \-       Write response accepted
``s_axil_bresp``    out   2     0        Always OKAY (0)
``s_axil_arvalid``  in    1     \-       Read address valid
``s_axil_arready``  out   1     low      Read address accepted
``s_axil_araddr``   in    12    \-       Read byte address
``s_axil_rvalid``   out   1     low      Read data valid
``s_axil_rready``   in    1     \-       Read data accepted
``s_axil_rdata``    out   32    \-       Read data
``s_axil_rresp``    out   2     0        Always OKAY (0)
=================== ===== ===== ======== ===================================

The interface has no ``AWPROT`` or ``ARPROT`` port. The register file
serves one transfer at a time. A write is served once its address and data
have both been accepted, and its response follows on the B channel. The
number of cycles between an address handshake and its response is not
fixed, so verification checks the AXI4-Lite rules and the order of service
(section 6), not a latency. After ``s_axil_aresetn`` rises, the ready
outputs rise in the first ``aclk`` cycle, and a transfer offered in that
cycle completes normally.

3. Partition ports
==================

Every ``fold_engine`` port is timed against ``clk``. The following table
lists them.

====================== ===== ===== ======== ==================================
Port                   Dir   Width In reset Function
====================== ===== ===== ======== ==================================
``clk``                in    1     \-       Core clock
``rst_n``              in    1     \-       Core reset, registered once inside
``beat_valid``         in    1     \-       Beat valid
``beat_ready``         out   1     low      Beat accepted
``beat_data``          in    64    \-       Beat, as on ``in_data``
``rec_valid``          out   1     low      Record valid
``rec_ready``          in    1     \-       Record accepted
``rec_data``           out   128   \-       Record
``rec_last``           out   1     \-       Last record of a packet
``cfg_adapter``        in    96    \-       Adapter base b in bits 2b+1:2b
``cfg_adapter_len``    in    6     \-       Adapter length, 0 disables matching
``cfg_adapter_limit``  in    4     \-       Largest edit distance of a hit
``cfg_spare``          in    16    \-       Spare, tied low at the top
``evt_busy``           out   1     low      Engine holds a well
``evt_calls``          out   2     0        Calls accepted this cycle
``evt_pass``           out   1     low      A pass finished its last walk
``evt_well``           out   1     low      A well's last packet was taken
``scan_en``            in    1     \-       Scan shift enable
``scan_in``            in    4     \-       Scan chain inputs
``scan_out``           out   4     \-       Scan chain outputs
====================== ===== ===== ======== ==================================

``beat_ready`` is low from the edge at which the engine's reset register
is set, which is up to three cycles after ``rst_n`` falls at the top. The
other outputs are cleared by that register and are low from the edge
after it.

The beat and record ports use the same valid and ready rule as the
ingress. Beats of one well reach the engine in link order. The engine
raises ``rec_valid`` for the first record of a packet only when it holds
the whole packet, and it then completes the packet without waiting for any
input other than ``rec_ready``. ``rec_valid`` may drop between records of a
packet.

The ``cfg_*`` inputs are static. The engine latches them at the ``clk``
edge that follows the one at which it accepts a start-of-read beat, and
the well keeps them until its last record has been emitted, while the engine takes later
wells. ``evt_busy`` is a level and ``evt_calls`` a count per cycle.
``evt_pass`` and ``evt_well`` are high for one cycle per event, because
the counters add one for every cycle in which they are high. A capped pass
gives one ``evt_pass``, and a pass 1 that makes its well restart
(*specification 7.1*) gives none.

4. Resets
=========

Both resets are active low and synchronous to their own clock. The
following table gives each reset.

=================== ====== ============= ===================================== ===================================
Reset               Clock  Minimum       Outputs held low                      Cleared
=================== ====== ============= ===================================== ===================================
``rst_n``           clk    8 cycles      ``in_ready``, ``m_axis_tvalid``,      Wells in flight, dispatcher table,
                                         ``trc_out_valid``                     engines, packer queue, trace valid
                                                                               stages, every counter
``s_axil_aresetn``  aclk   4 cycles      ``s_axil_awready``, ``wready``,       Every read-write register, the
                                         ``bvalid``, ``arready``, ``rvalid``   transfer in progress
=================== ====== ============= ===================================== ===================================

Each output listed is driven from a register, and is low in every cycle
that follows an edge of its clock at which the reset was sampled low. ``in_ready`` also stays low until
the two reset registers at the top and the one in each engine have
released, and it rises within four ``clk`` cycles after ``rst_n`` rises.

A core reset alone leaves the register file and its contents alone, and
AXI4-Lite transfers continue. A counter or ``STATUS`` read returns zero
when the ``clk`` edge before the ``aclk`` edge that accepts its address
sampled ``rst_n`` low. SRAM contents and the trace data registers are not
cleared.

An AXI4-Lite reset alone abandons the transfer in progress without a
response and returns every read-write register to zero. The counters run
on ``clk`` and keep their values. The core continues. An open well keeps
the configuration that it latched, and a well that opens during or after
the reset takes the reset values. Because ``ADAPTER_LEN`` is then zero, no
adapter is found and every such well is a single subread.

Both resets asserted together, each for at least its minimum length,
return the block to its reset state from any state.

5. Registers
============

The register file has a 12-bit byte address and 32-bit registers. The
following table gives the register map. *Cleared by* names what sets a
register to its reset value.

======= ===================== ==== ============== ===============================
Offset  Name                  Type Reset          Cleared by
======= ===================== ==== ============== ===============================
0x000   ``ID``                RO   ``0x43435301`` constant
0x004   ``CONTROL``           WO   \-             \-
0x008   ``STATUS``            RO   0              follows the core state
0x00c   ``ENGINE_CFG``        RW   0              ``s_axil_aresetn``
0x010   ``ADAPTER0``          RW   0              ``s_axil_aresetn``
0x014   ``ADAPTER1``          RW   0              ``s_axil_aresetn``
0x018   ``ADAPTER2``          RW   0              ``s_axil_aresetn``
0x020   ``ERR_FIFTH_WELL``    RO   0              ``rst_n``, ``CONTROL[0]``
0x024   ``ERR_REPEATED_SOR``  RO   0              ``rst_n``, ``CONTROL[0]``
0x028   ``ERR_NOT_OPEN``      RO   0              ``rst_n``, ``CONTROL[0]``
0x100   ``ENG0_BUSY``         RO   0              ``rst_n``, ``CONTROL[0]``
0x104   ``ENG0_CALLS``        RO   0              ``rst_n``, ``CONTROL[0]``
0x108   ``ENG0_PASSES``       RO   0              ``rst_n``, ``CONTROL[0]``
0x10c   ``ENG0_WELLS``        RO   0              ``rst_n``, ``CONTROL[0]``
0x110   ``ENG1_*``            RO   0              as engine 0, to 0x11c
0x120   ``ENG2_*``            RO   0              as engine 0, to 0x12c
0x130   ``ENG3_*``            RO   0              as engine 0, to 0x13c
======= ===================== ==== ============== ===============================

Every other address reads as zero and ignores writes, and every response
is OKAY. Address bits 1:0 are ignored. Byte strobes are honoured on the
read-write registers. ``CONTROL`` reads as zero.

5.1 Fields
----------

The following table gives the fields of the control, status and
configuration registers.

=============== ======= ====================================================
Register        Bits    Field
=============== ======= ====================================================
``CONTROL``     0       Write 1 with ``s_axil_wstrb[0]`` set to clear
                        every counter
``STATUS``      3:0     Engine e busy (``evt_busy``) in bit e
``STATUS``      7:4     Engine e has an open well in bit 4 + e
``STATUS``      11:8    Number of open wells, 0 to 4
``ENGINE_CFG``  5:0     ``ADAPTER_LEN``, drives ``cfg_adapter_len``
``ENGINE_CFG``  11:8    ``ADAPTER_LIMIT``, drives ``cfg_adapter_limit``
``ENGINE_CFG``  7:6     Unused, reads as zero, writes ignored
``ENGINE_CFG``  15:12   Unused, reads as zero, writes ignored
``ENGINE_CFG``  31:16   Reserved in the frozen design, reads as zero,
                        writes ignored
``ENGINE_CFG``  31:16   ``DISTANCE_LIMIT`` in the late change, drives
                        ``cfg_spare``. Resets to zero and reads back as
                        written, with ``s_axil_wstrb[3:2]`` honoured. Zero
                        means no limit. A write reaches only the wells that
                        latch their configuration after it, so a well that
                        is open or still being finished keeps its limit
``ADAPTER0..2`` 31:0    Adapter bases, drive ``cfg_adapter``
=============== ======= ====================================================

The three adapter registers form one 96-bit value with ``ADAPTER0`` in bits
31:0, and adapter base b lies in its bits 2b+1:2b. An ``ADAPTER_LEN`` above
48 acts as 48. A configuration write reaches ``cfg_*`` at the ``aclk``
edge that follows its acceptance.

5.2 Counters
------------

The counters are 32 bits wide, run on ``clk`` and wrap. The following
table gives what each adds in every ``clk`` cycle.

====================== ======================================================
Counter                Adds
====================== ======================================================
``ERR_FIFTH_WELL``     1 for each start of read dropped with four wells open
``ERR_REPEATED_SOR``   1 for each start of read whose tag is already open
``ERR_NOT_OPEN``       1 for each other beat whose tag is not open
``ENGe_BUSY``          1 while ``evt_busy`` of engine e is high
``ENGe_CALLS``         ``evt_calls`` of engine e
``ENGe_PASSES``        1 while ``evt_pass`` of engine e is high
``ENGe_WELLS``         1 while ``evt_well`` of engine e is high
====================== ======================================================

A read of a counter or of ``STATUS`` returns the value that it holds just
before the ``aclk`` edge on which the read address is accepted. A clear
holds every counter at zero in the two ``clk`` cycles of the ``aclk``
cycle that follows the write's acceptance, and events in those two cycles
are not counted. The beats that follow a dropped fifth well's start of
read are counted as well-not-open errors.

6. Concurrent requests
======================

The following table gives the outcome wherever two requests meet on one
address or resource, or states that the order is free.

=========================================== =================================================
Case                                        Outcome
=========================================== =================================================
Write (address and data valid) and read     The read is served first and returns the value
waiting in the same cycle                   before the write.
Read of a register that a write updates     Old value if the read is served first, new value
                                            otherwise.
``CONTROL[0]`` clear and a counted event    An event in either ``clk`` cycle of the
                                            ``aclk`` cycle after the write's acceptance is
                                            lost, and the count is zero after it.
Counter or ``STATUS`` read and a change of  The value held just before the ``aclk`` edge
the value                                   that accepts the read address.
Counter or ``STATUS`` read during a core    Zero when the ``clk`` edge before the ``aclk``
reset                                       edge that accepts the address sampled ``rst_n``
                                            low.
Configuration write and an engine accepting The engine latches the old or the new value if
a start of read                             it accepts the beat from two ``clk`` cycles
                                            before to two after the ``aclk`` edge that
                                            updates ``cfg_*``. Outside that window it
                                            latches the value then on ``cfg_*``.
Several engines holding a whole packet      Round robin from the engine after the last one
                                            granted, engine 0 first after a core reset. The
                                            grant is held to ``rec_last``. Order between
                                            engines free.
Start of read of a new tag with four wells  Fifth-well error, dropped in one cycle, no stall.
open
Start of read whose tag is already open     Repeated start-of-read error, dropped, also
                                            with four wells open. The open well keeps its
                                            engine.
Beat whose tag is not open, without start   Well-not-open error, dropped in one cycle.
of read
New well with several engines free          Takes the lowest-numbered engine with no open
                                            well.
New well while its engine still finishes    The link stalls until the engine accepts the
the previous well                           beat.
Beat for a well whose engine is stalled     The link stalls. Later beats, errors included,
                                            wait behind it.
AXI4-Lite reset with wells open             Open wells, and wells that an engine is still
                                            finishing, keep their configuration. Wells
                                            opened from the reset on take the reset values.
Core reset during an AXI4-Lite transfer     The transfer completes. A counter or ``STATUS``
                                            read returns zero as above.
AXI4-Lite reset during a transfer           The transfer is abandoned without a response. A
                                            write whose address and data were both accepted
                                            before the first edge that samples the reset
                                            low is still carried out, so a ``CONTROL`` clear
                                            then still clears the counters.
Both resets together                        Reset state from any state, each reset at least
                                            its minimum length.
=========================================== =================================================
