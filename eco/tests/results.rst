.. ==========================================================================
.. results.rst: testbench runs of the edit-distance limit
.. ==========================================================================

==========================================
Testbench runs of the edit-distance limit
==========================================

1. Bench of the changed design
==============================

The sign-off configurations of the changed design
(``signoff/fold_engine_eco.toml`` and ``signoff/ccs_top_eco.toml``) run
twelve runs on the copy of ``rtl/`` with the patches of ``eco/rtl``
applied (``make eco-rtl``), through the testbench copy of ``make
eco-tb``. The frozen ``inserts2000`` and ``errors`` cases run as they
are, and the ten cases of ``eco/tests/cases`` run with the frozen
``drain``, ``trace``, ``inserts400``, ``core_reset``, ``resets`` and
``axi_reset`` cases as later phases of five of them (*Test cases of the
edit-distance limit*, section 2). The frozen ``limits`` case is
``limit_zero`` word for word.

1.1 Runs
--------

The following table gives each run at commit ``8e47e8d`` on the partition
level, with its ``clk`` cycles and figure. Every run ends with ``BENCH
PASS``.

================== ====================== ========= ==========================================
Run                Phases                 Cycles    Figure
================== ====================== ========= ==========================================
inserts2000        -                      37,495    ``cycles_per_kbase`` 2,021
errors             -                      6,619     -
limit_zero         -                      207,533   -
limit_some         drain                  89,211    -
shared_window      -                      8,565     -
limit_equal        trace                  17,873    -
limit_change       inserts400             63,971    -
core_reset_limit   core_reset, resets     67,543    -
axi_reset_limit    axi_reset              29,937    -
registers          -                      28,707    -
workload           -                      62,865    ``cycles_per_kbase`` 2,021
hazards            -                      152,063   ``equal_ends_cycles_per_kbase`` 2,096
================== ====================== ========= ==========================================

The twelve runs take 772,382 cycles, against 594,340 before the phases
were added. The runs of ``inserts2000``, ``workload`` and ``hazards``
print these lines::

    ccs_tb: link stalled in 359 of 34360 cycles of the figure's interval, at most 138 in a row
    FIGURE cycles_per_kbase 2021
    ccs_tb: link stalled in 611 of 60615 cycles of the figure's interval, at most 136 in a row
    FIGURE cycles_per_kbase 2021
    ccs_tb: link stalled in 3888 of 85188 cycles of the figure's interval, at most 1137 in a row
    FIGURE equal_ends_cycles_per_kbase 2096

1.2 Function checks
-------------------

Both levels were run with ``signoff run CONFIG --only
lock,design,bench,coverage,mutants`` (signoff 1.6d, Verilator 5.046),
the partition with ``-j 3`` and the top with ``-j 2``. The following
table gives the results.

=========================== ================= =================
Figure                      fold_engine_eco   ccs_top_eco
=========================== ================= =================
Bench items passed          15 of 15          16 of 16
Simulation time             34.2 s            37.1 s
Lines covered               99.85%            99.87%
Branches covered            99.69%            99.72%
Caught, all modules         30 of 30          27 of 30
Caught, control logic       18 of 20          20 of 20
Survivors                   99, 106           2, 15, 23
=========================== ================= =================

The simulation time is sign-off's ``rtl_simulation_s`` for the twelve
unmutated runs, against its aim of 40 s. The survivors are explained in
sections 4.2 and 5.

2. Earlier runs of the ten cases
================================

The ten cases of commit ``b7fa375``, before they carried phases, were run
on the changed design of commit ``34f23b6`` through the sign-off
command's bench group (``signoff run --only design,bench``) with a design
description that ran only them. Every run passed, with
``cycles_per_kbase`` 2,021 for ``workload`` and
``equal_ends_cycles_per_kbase`` 2,096 for ``hazards``. The limit of 16
dropped 60 segments of ``workload`` and 125 of ``hazards`` and left both
figures where the frozen cases put them.

The twelve frozen cases were also run on that changed design with the
frozen testbench. Eleven passed with their frozen figures (2,021, 2,004,
2,021, 2,345 and 2,096). The frozen ``registers`` case fails there, as it
must, because it expects ``ENGINE_CFG[31:16]`` to read as zero::

    ERROR [  395.869 ns] READ 0x00c returned 00090720, the model gives 00000720 in the bits ffffffff

The same ten cases were run on the frozen ``rtl/`` to show that they
separate the two designs. Only ``limit_zero`` passed. Every other case
failed at its first read of ``ENGINE_CFG``, and every case that drops a
segment also failed on the packets of those wells, for example::

    ERROR [ 5432.638 ns] stream: packet tag 105a04e piece 0 differs in 36 records in all

in ``limit_equal``, which is the well at limit 7.

3. Band taking the limit a cycle late
=====================================

The band's diff was changed afterwards, so that the band takes the limit
one cycle after the pass, from a copy of the offer (*Monsaraz-CCS read
folder late change patch*,
section 2). The ten cases were run again on the changed copy with that
diff, through the same bench group and a design description that runs
only them. Every run passed (``bench`` 14 of 14 items, 38 s), with the
same figures: ``cycles_per_kbase`` 2,021 and
``equal_ends_cycles_per_kbase`` 2,096.

4. Mutants of the changed design
================================

Sign-off's mutant check of the changed partition (``signoff run
signoff/fold_engine_eco.toml --only design,bench,mutants``, signoff 1.6d)
draws its mutants on the patched copy and runs them through the twelve
runs that ``designs/fold_engine_eco.json`` then held (``inserts2000``,
``errors`` and the ten cases, without phases). With the earlier
``shared_window`` case both bars passed, and three mutants survived (line
numbers of the patched copy)::

    note: survivor 8 (all): build/eco/rtl/engine/fold_accumulator.sv:302: '!buffer_write' inverted in 'buffer_valid & !buffer_write', in the logic of u_accumulator.next_buffer_valid
    note: survivor 99 (control): build/eco/rtl/engine/fold_accumulator.sv:274: '!merge' stuck at 1, in the logic of u_accumulator.needs_read
    note: survivor 106 (control): build/eco/rtl/engine/fold_band.sv:825: u_band.u_minimum.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_band.end_strand

4.1 Write-back buffer
---------------------

Mutant 8 drops the accumulator's write-back word unwritten when the next
retire goes straight to its bank in the cycle after the word was
buffered. A retire is buffered only when it meets a read of its own bank.
Within a segment the walk moves from one record word to the next, which
lies in the next bank, so this happens only where the walk jumps between
two segments of one window by a multiple of four words. That needs two
neighbouring passes on one strand, which only a capped pass gives. A copy
of the patched RTL with event counters in the accumulator (not committed)
counted one buffered retire in all twelve runs, and no direct retire
after it.

Three wells were therefore added to ``shared_window`` (*Test cases of the
edit-distance limit*, section 1). Each has a template of 8k + 3 bases
(19, 35 and 51), a capped pass 1 that counts two strands, a pass 2 on the
same strand without its first two bases and a closed pass 3 without the
template's last two. The walk books pass 2's deletions at positions m-2
and m-1 on consecutive cycles and pass 1's end at position 0 two cycles
later, in the bank of position m-2. The counters showed a buffered retire
followed by a direct one in each of engines 0 to 2. The deletion flag of
position m-2 rests on pass 2's deletion, so a lost write changes the
packet. With mutant 8 on, the run fails on all three wells::

    ERROR [ 6817.045 ns] stream: packet tag 348cbab piece 0 record 9: model 1003020000000458bc2a75961638c211, received 1003020000000458bc2875961638c211
    ERROR [ 6826.135 ns] stream: packet tag 36e4a4f piece 0 record 5: model 100301000000050330276dac16603b13, received 100301000000050330256dac16603b13
    ERROR [ 6843.406 ns] stream: packet tag 794f48c piece 0 record 13: model 1003030000000525082627a81035a512, received 1003030000000525082427a81035a512
    BENCH FAIL

The case's first three wells are unchanged and are sent first, so its
stimulus up to them is that of the earlier case. The new wells drop no
segment at the limit of 30, and the case still runs for 8 us of
simulated time.

4.2 Survivors
-------------

Mutant 99 makes a merged update read its bank as well. The data of that
read is never used, so only timing changes. A merged update can wait
behind a write-back word held for its bank, and fill writes and emitter
reads find a bank taken more often. Every record, packet and
counter stays the same. With the mutant on, the frozen cases
``inserts400``, ``inserts2000``, ``drain``, ``hazards``, ``workload``,
``limits``, ``core_reset`` and ``resets`` pass, and their figures and
link stalls equal those of the unmutated design (2,004 cycles per kbase
for ``inserts400``, 2,021 for ``inserts2000`` and ``workload``, 2,345 for
``drain`` and 2,096 for ``hazards``). The testbench holds no output to a
cycle beyond these figures, so no case can fail on this mutant.

Mutant 106 lets ``end_strand`` load in the first cycle of a core reset,
from a search result that arrives in that cycle. After a reset the band
reads ``end_strand`` only for a window that starts at a pass end, and
only once a pass of the new well has ended, which loads it again. A copy
of the patched RTL that inverts ``end_strand`` in every reset cycle (not
committed) passes the ten cases of ``eco/tests/cases`` and the frozen
``core_reset``, ``resets``, ``axi_reset``, ``drain``, ``inserts2000``
and ``errors`` cases, so no output changes after a reset. Both mutants
stay as survivors within the bars.

4.3 Result
----------

The following table gives the mutant check before and after the change
of ``shared_window``. The simulation time is sign-off's
``rtl_simulation_s`` for the twelve unmutated runs, which varies with
the machine's load, against the bench's limit of 40 s.

=========================== ============== ==============
Figure                      Before         After
=========================== ============== ==============
Caught, all modules         29 of 30       30 of 30
Caught, control logic       18 of 20       18 of 20
Survivors                   8, 99, 106     99, 106
Bench runs                  12             12
Simulation time             26.8 s         24.8 s
=========================== ============== ==============

Every unmutated run ends with ``BENCH PASS`` (``bench`` 15 of 15 items),
with ``cycles_per_kbase`` 2,021 and ``equal_ends_cycles_per_kbase``
2,096. The bench group of ``signoff/ccs_top_eco.toml`` (``--only
design,bench``) also passes with the new case, 16 of 16 items in 26.7 s
of simulation.

5. Mutants of the changed top level
===================================

The three capped wells of section 4.1 now also end the frozen
``hazards`` case, where they catch the frozen partition's write-back
mutant (*Verification of the read folder*, section 3). Their builder
moved to the frozen case generator, and ``shared_window`` is generated
from it byte for byte. The late change's ``hazards`` case is the frozen
one run with the limit, so it gains the wells too. At the limit of 16 it
then has 46 wells, drops 127 segments and changes 30 packets (43, 125
and 28 before).

The changed design's function checks were then run at both levels from
commit ``c8cbcaf``, one at a time (``signoff run CONFIG --only
design,bench,mutants -j 4``, signoff 1.6d). The following table gives
the results.

=========================== ================= =================
Figure                      fold_engine_eco   ccs_top_eco
=========================== ================= =================
Caught, all modules         30 of 30          27 of 30
Caught, control logic       18 of 20          20 of 20
Survivors                   99, 106           2, 15, 23
Bench items passed          15 of 15          16 of 16
Simulation time             28.4 s            23.8 s
=========================== ================= =================

Survivors 99 and 106 are those of section 4.2. The changed top level
keeps three survivors (line numbers of the patched copy)::

    note: survivor 2 (all): build/eco/rtl/engine/fold_band.sv:915: u_eng1.u_band.result_kind[0] inverted in 'result_kind == EVAL_END', in the logic of u_eng1.u_band.end_column (Yosys's $eq, pin A, bit 0 of 2)
    note: survivor 15 (all): build/eco/rtl/engine/fold_adapter_matcher.sv:319: u_eng1.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_eng1.u_front.u_matcher.candidate
    note: survivor 23 (all): build/eco/rtl/engine/fold_pass_buffer.sv:109: u_eng0.u_front.u_pass_buffer.read_user[0] stuck at 0 in 'last <= read_user;', in the logic of u_eng0.u_front.u_pass_buffer.last (Yosys's $mux, pin B, bit 0 of 2)

They are the frozen top level's three survivors, in logic that the late
change does not touch, and survive for the reasons given in
*Verification of the read folder*, section 3. The first two change no
output. A copy of the patched RTL with both in all four engines (not
committed) ran the twelve runs that ``designs/ccs_top_eco.json`` then
held and passed. It reported no load of ``end_column`` with two different inputs,
and each of the 45 first calls that a matcher took after a reset was the
first call of a well, which clears ``candidate`` and ``suppress``
before they are read. The third changes only the order in which the pass
buffer serves its streams, by a cycle at a time.

6. Not run
==========

The gate-level runs of the changed design have not been run with the
phases. Sign-off's ``gatesim`` check runs them in ``make signoff``. The
``drain`` and ``inserts400`` phases print no throughput figure, because
the testbench chooses the figure by the run's name, so the target of
2,100 cycles per kbase is held for ``inserts400`` on the frozen design
only. The stimulus of the frozen ``limits`` case runs on the changed
design with the limit at zero only.
