.. ==========================================================================
.. verification.rst: testbench runs and test case format
.. ==========================================================================

===============================
Verification of the read folder
===============================

1. Testbench
============

The top-level testbench ``ccs_tb`` drives ``ccs_top`` from a test case
and checks every packet on the stream against the packets that the
reference model expects. The reference model (``model/ccs_model.py``) is
written from the specification and is exact at the record level. The
case generator (``model/make_cases.py``) writes each case's stimulus and
expected results to ``tests/cases/NAME/``.

A run selects its case with ``+test=NAME``. Each run ends with ``BENCH
PASS`` or ``BENCH FAIL`` and has a watchdog.

1.1 Runs
--------

The following table lists the runs.

================= ==============================================================
Run               Contents
================= ==============================================================
``workload``      Sustained traffic with ``in_valid`` held high, four wells open
                  from the first beat until the last wells end, several passes
                  per well, alternating strands, adapters with substitutions
                  and indels, one long cut-subread well interleaved with the
                  others and random stream backpressure. Prints ``FIGURE
                  cycles_per_kbase``. It is also the power workload.
``inserts400``    The same traffic with 400-base inserts. Prints the figure.
``inserts2000``   The same traffic with 2,000-base inserts. Prints the figure.
``errors``        Fifth well, repeated start of read, beats of wells not
                  open, ten back-to-back errors, counters read back.
``core_reset``    ``rst_n`` alone in mid-traffic, an ingress beat offered in
                  the first cycle after it ends, registers kept.
``axi_reset``     ``s_axil_aresetn`` alone in mid-traffic, open wells keep
                  their configuration, an AXI4-Lite access in the first
                  cycle after it ends, counters kept.
``resets``        Both resets at their minimum length, alone and together,
                  from a random state, in each cycle of a counter read, and
                  a core reset while every engine holds an open adapter
                  candidate.
``limits``        Templates of 2,048 and 2,049 calls, more than 63 passes,
                  error-free wells, deletions before a window boundary,
                  wells ending mid-pass, a missing adapter, adapters with
                  indels, 50-call insertions and deletions in every later
                  pass, short adapters with tight limits, a cut-subread
                  well that ends on an adapter, and a full pass followed
                  by 40 one-call passes that saturate the header's distance
                  sum. Each of these wells is opened once on every engine.
                  Then, on engine 0 with a one-base adapter, a cut-subread
                  well of 2,056 pieces whose piece number wraps, with a
                  folded well right behind it, and three wells of passes of
                  one to three calls sent back to back.
``registers``     Register map, reserved bits, byte strobes, unmapped
                  addresses, an adapter rewrite while wells are open, and
                  single-subread wells that fill the packer queue under
                  90% stream backpressure.
``trace``         Trace bus latency and hold, with traffic.
``drain``         Sustained traffic like the workload's, in which the last
                  long well is left alone on the link for its final 3,072
                  beats. Prints ``FIGURE drain_cycles_per_kbase``.
``hazards``       Four rounds of four equal wells, each of five 2,000-base
                  subreads, that end on the same beat (prints ``FIGURE
                  equal_ends_cycles_per_kbase`` over these alone). A
                  configuration write and an AXI4-Lite reset that land
                  while the previous well's last adapter is matched, with
                  the next well's start of read at once. A noisy pass end
                  and a clean pass in one window. Subreads that hold
                  two or three missed adapters, cut at the rounding points
                  of the strand advance. Missed first adapters: a restart,
                  two restarts in turn, a restart with no subread left, a
                  new template of more than 2,048 calls, pass 1 one call
                  under and at two thirds of the template, an open pass 1,
                  and reads that end inside pass 1's adapter or on a
                  one-base adapter. Wells with 4- to 18-base inserts on all four
                  engines at once, then one beside three ordinary wells.
                  Three capped wells of 19, 35 and 51 bases whose pass 2 meets
                  pass 1's end at the far end of the template, so that the
                  record accumulator must hold a word in its write-back
                  buffer while the next word retires straight to its bank.
                  Two sets of three wells sent back to back on engine 0 with
                  a 20-base adapter: a plain well, a template-only well whose
                  read ends on an exact adapter, and a circular read.
================= ==============================================================

1.2 Throughput figure
---------------------

``FIGURE cycles_per_kbase N`` is ``1000 x 4 x C / K``, where C is the
number of ``clk`` cycles from the first to the last ingress beat
accepted and K the number of calls accepted in that interval. The
workload is long enough that the engines' buffers hold under 2% of its
calls. The target is at most 2,100 for each of the three sustained
runs and for the equal wells of the ``hazards`` run, and the testbench
fails any of these runs whose figure exceeds it. The ``drain`` figure has
no target.

Each well is folded by one engine, so while fewer than four wells are
open the link cannot run faster than that share of its rate, whatever
the design does. The sustained cases therefore keep four wells open
until near their end. The generator fills four lanes of wells to nearly
equal lengths and cuts the last well of each lane inside its last
subread. The lanes' targets are staggered by 0.2% of the case's calls,
so the last four wells end a few hundred beats apart. At most 2% of the
calls may arrive after the last beat with four wells open, and the
generator fails on a case that exceeds this.

The ``drain`` run keeps the workload as it was first generated. Its
wells are queued without regard to their length, and 9.4% of its calls
arrive after the last beat with four wells open. It shows the cost of a
long well that finishes alone, and its figure is printed under its own
name, so that it is not taken for the workload's.

The ``hazards`` run measures its equal wells alone, from the first to the
last of their beats (``MEASURE``, section 2.1). Its four wells end on the
same beat in every round, so their tail is nil. The following table
gives the figures measured on the frozen RTL, with one template position
per consensus record, and in the bench run of commit ``ed30c92``, with
four.

=============== ======== ========= ============ ============
Run             Calls    Tail (%)  One position Four
=============== ======== ========= ============ ============
``workload``    120,000  1.2       2,036        2,021
``inserts400``  64,000   1.2       2,004        2,004
``inserts2000`` 68,000   1.2       2,114        2,021
``drain``       119,758  9.4       2,364        2,345
``hazards``     162,588  0         2,427        2,096
=============== ======== ========= ============ ============

With one position per record, ``inserts2000`` and the equal wells of
``hazards`` missed the target. Packets of 2,001 records were ready within
about 800 cycles of the common end of read, and the packer served them
one after the other at one record per cycle. An engine whose packet
waited could not fold the next well's passes, so its pass buffer filled
and ``in_ready`` fell. In ``hazards`` the link stalled for 17,331 of the
98,630 cycles, at most 5,626 cycles at a time. Four positions per record
cut each packet to 501 records, and the link then stalls for 3,888 of
85,188 cycles, at most 1,137 at a time (the testbench prints both counts
for every run with a figure), so the equal wells meet the target with 4
cycles per kilobase to spare.

2. Test case format
===================

Each case is a directory ``tests/cases/NAME/`` with two files read by
``$readmemh``. Word 0 of each file holds the number of words that follow.

2.1 Stimulus
------------

``stim.hex`` holds one 96-bit command per line, executed in order.

======== ===== ===============================================================
Bits     Width Field
======== ===== ===============================================================
95:88    8     Operation
87:64    24    Argument
63:0     64    Data
======== ===== ===============================================================

The operations are the following.

==== ================ ==========================================================
Code Name             Action
==== ================ ==========================================================
0x01 ``BEAT``         Hold ``in_valid`` low for ``arg`` cycles, then offer
                      ``data`` until it is accepted
0x02 ``IDLE``         Hold ``in_valid`` low for ``arg`` cycles
0x03 ``WRITE``        AXI4-Lite write of ``data[31:0]`` with strobes
                      ``data[35:32]`` to address ``arg[11:0]``
0x04 ``READ``         AXI4-Lite read of ``arg[11:0]``; fail unless the data
                      equals ``data[31:0]`` in the bits set in ``data[63:32]``
0x05 ``CORE_RESET``   ``rst_n`` low for ``arg`` ``clk`` cycles
0x06 ``AXI_RESET``    ``s_axil_aresetn`` low for ``arg`` ``aclk`` cycles
0x07 ``DRAIN``        Wait until every required packet listed so far has
                      arrived
0x08 ``READY``        Stream backpressure: ``m_axis_tready`` low in ``arg``
                      percent of cycles, from seed ``data[31:0]``
0x09 ``BOTH_RESET``   Both resets low for ``arg`` ``clk`` cycles, starting on
                      an ``aclk`` edge
0x0a ``READ_RESET``   Start an AXI4-Lite read of ``arg[11:0]`` and, ``arg[23:16]``
                      ``clk`` cycles after ``arvalid`` rises, assert the resets
                      in ``data[1:0]`` (1 core, 2 AXI4-Lite, 3 both) for
                      ``data[15:8]`` ``clk`` cycles; the read data is not
                      checked
0x0b ``RANDOM``       ``arg`` cycles of unchecked random beats, protocol errors
                      and register reads from seed ``data[31:0]``
0x0c ``MEASURE``      ``arg`` 1 restarts the figure's interval at the next
                      beat, 0 ends it at the last beat accepted
0x00 ``END``          End of the case
==== ================ ==========================================================

A core reset cuts any packet in progress on the stream, and the
testbench drops such a partial packet.

2.2 Expected packets
--------------------

``expect.hex`` holds one 136-bit word per record, grouped by packet in
the order in which the model finishes them.

======== ===== ===============================================================
Bits     Width Field
======== ===== ===============================================================
127:0    128   Record
128      1     Last record of the packet
129      1     First record of the packet (the header)
131      1     Optional: the packet may be missing, and must match if present
135:132  4     Zero
======== ===== ===============================================================

The testbench matches each packet that arrives to an expected packet by
the well tag and piece number of its header, and fails on a packet that
matches none, on a record that differs, and at the end of the case on a
required packet that has not arrived. Packets of wells that are in
flight at a core reset are optional.

3. Other checks
===============

Line and branch coverage and the mutant bars are measured by the
sign-off command over all twelve runs (``make coverage`` runs its coverage
check at both levels). No coverage point is excluded.

``make four-state`` elaborates ``ccs_top`` through Yosys and simulates it
in Icarus Verilog, where unknown values propagate, once on ``rtl/`` and
once on the late change's patched copy (section 4), whose added
registers have no reset. After both resets from
power-up, each reset alone, and both again in mid-traffic, with a short
stimulus of normal traffic, none of the following outputs may be unknown:
``in_ready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tkeep``,
``trc_out_valid``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_bvalid``, ``s_axil_bresp``, ``s_axil_arready``,
``s_axil_rvalid`` and ``s_axil_rresp``. After each reset, three wells
of random calls are sent whole, interleaved beat by beat, and each must
leave as one packet. The calls have a seed of their own, so the wells do
not depend on the design's timing. The check was seen to fail on copies
of both designs without the reset of ``s_axil_bvalid``.

Three checks of the layout complement the sign-off command, each with a
bad input on which it must fail (``make checks-bad``):

* ``make scan-shift`` writes each level's netlist from its final
  database and shifts a 512-bit random pattern through every chain with
  ``scan_en`` high at the 10 ns shift clock. Each chain's length and
  inversion must match the flow's chain report. At the top, chains 0 to
  15 run through the partitions' netlists and the top's stages.
* ``make flat-timing`` times the top and the four partition netlists
  together in OpenSTA with each level's extracted parasitics, SS for setup
  and FF for hold, and compares the result with the top's own timing on
  the partition's views.
* ``make targets`` measures what the sign-off command does not: the
  partition's starting utilization, the plain channel widths, the SLVT
  share of cells at each level, the skew between ``aclk`` and ``clk`` at
  the crossing registers and the trace bus latency of two cycles.

The mutant run of commit ``cf51fff`` caught 29 of 30 mutants over all
modules and 18 of 20 in control logic at the partition, and 28 of 30 and
20 of 20 at the top. In the run of commit ``9ce9429`` the top also kept a
survivor in the emitter (``held`` stuck at 1 for port 1 of engine 0, so
that the port asks for a word only when it holds none). It leaves every
record intact but raises the equal-ends figure to 2,145, and the check of
the figures against their target (section 1.2) now catches it in the
``hazards`` run.

The partition also kept a survivor in the record accumulator's write-back
buffer (``!buffer_write`` inverted in ``next_buffer_valid``). The buffer
then stays valid after it writes its word, and drops the word unwritten
when the next word retires straight to its bank in the cycle after the
word was buffered. A walk meets that case only where it jumps between two
segments of one window by a multiple of four words, which none of the
earlier cases does. The three capped wells at the end of ``hazards``
(section 1.1) meet it on each engine, and with the mutant in engine 0 the
run fails on that engine's well::

    ERROR [136936.759 ns] stream: packet tag 2965135 piece 0 record 5: model 100301000000058e302a6f7c12403d13, received 100301000000058e30286f7c12403d13
    BENCH FAIL

In the mutant runs of commit ``c8cbcaf`` the partition's bench caught 30
of 30 mutants over all modules and 18 of 20 in control logic, and the
top's bench 27 of 30 and 20 of 20. The following table gives the mutants
that survive. Each changes only timing or no output, for the reason
given, and none moves the figures of ``workload``, ``inserts400``,
``inserts2000`` or ``hazards``.

========= =================================== ==================================================
Level     Mutant                              Reason it survives
========= =================================== ==================================================
partition Accumulator ``!merge`` stuck at 1   A merged update also reads its word, whose data
          in ``needs_read``                   is not used, and can wait for the write-back
                                              buffer's bank, which changes only timing.
partition Band ``end_strand`` loads while     ``end_strand`` is read only for a window that
          ``rst_n`` is low                    starts at a pass end, whose result loads it
                                              first. After a reset every well starts from
                                              step 0, so no stale value is ever read.
top       Band ``result_kind == EVAL_END``    The end search of a closed or capped pass is
          never true in the select of         issued after the step that computes
          ``end_column`` (engine 1)           anti-diagonal n + m. Row n is then in the band,
                                              so the column in the search's tag is m, and both
                                              inputs of the select hold the template length.
top       Adapter matcher ``candidate`` and   The first call of a well clears both registers
          ``suppress`` without reset          before they are used. A core reset empties the
          (engine 1)                          dispatcher's table, so the first call that an
                                              engine takes after it is the first call of a
                                              start-of-read beat.
top       Pass buffer ``read_user[0]`` stuck  A drain grant is recorded as a row grant, so the
          at 0 into ``last`` (engine 0)       drain stream keeps its turn in the round robin.
                                              It holds at most two words, so it takes at most
                                              two grants in a row, and the row and walk
                                              streams wait a cycle longer.
========= =================================== ==================================================

The last three were also run on copies of the RTL (not committed) with
the mutant in all four engines. With a report of every load of
``end_column`` whose two inputs differ, the twelve runs reported none.
With a report of the matcher's first call after each reset, all 87 such
calls in the twelve runs were the first call of a well. With the pass
buffer mutant every run passed with the figures of section 1.2, and each
ended within 40 cycles of its unmutated run. The testbench holds no port
to a cycle at that grain, since the specification leaves it free.

4. Late change
==============

The late change (specification 8) is built as a patch on the frozen
design and verified on the changed design, against the model run with
``--late-change``, in which ``ENGINE_CFG[31:16]`` holds the limit. Its
cases are planned as follows.

=============================== ===============================================
Case                            Check
=============================== ===============================================
Limit zero                      Every run gives the frozen design's stream.
One noisy window                A 16-window pass whose window 9 exceeds the
                                limit: that window's part of the pass books
                                nothing, and the others accumulate.
Two passes in one window        Limit 30, 400-base inserts. Pass 3 ends inside
                                a window after about 60 edits, and pass 4
                                fills the rest of the window with 2. Pass 3's
                                part books nothing, and pass 4's part
                                accumulates. The same with the two parts
                                exchanged, and with a pass that lies wholly
                                inside one window and exceeds the limit
                                between two clean passes.
Limit of a well being finished  The limit is lowered from 100 to 10 between
                                two wells on one engine while the first
                                well's last windows, with segments of 20,
                                are still to be walked. They accumulate,
                                because the first well keeps its own limit.
                                The same with an AXI4-Lite reset in place of
                                the write.
=============================== ===============================================

The model's own tests already hold the per-segment rule: three passes in
one window of which only the middle one exceeds the limit, and a pass
whose noisy first window alone is dropped. On the frozen design, the
``hazards`` run checks that a noisy pass end and a clean pass in one
window both count in the header's sum.
