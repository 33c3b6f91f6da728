.. ==========================================================================
.. design_review.rst: review findings, fixes and covering runs
.. ==========================================================================

==================================
Design review of the read folder
==================================

1. Review
=========

The architecture plan was reviewed before design work by reviewers who
had no part in it. They worked concrete cases through the plan, recomputed
its budgets and reported only faults that they could show with a failing
case. Findings R1 to R16 were fixed in the plan and carried into the
specification *Monsaraz-CCS circular-consensus read folder*. The
specification was then reviewed in the same way, which gave findings P1
to P8. A second review of the plan after the RTL freeze gave cases S1 to
S6.

A finding is serious when it gives wrong results, a hang or a missed
target in ordinary traffic, moderate when it does so in rarer traffic or
costs less, and minor when it shifts a single count at the template ends.
The runs named in the last column are the testbench runs of *Verification
of the read folder*, section 1.1, and the flow runs of the implementation.

2. Findings on the plan
=======================

The following table gives each finding on the plan with its fix as built.

==== ======================================== ========= ====================================== ================================
Id   Failing case                             Severity  Fix as built                           Covered by
==== ======================================== ========= ====================================== ================================
R1   A pass identical to a 1,000-base         serious   The band picks the lowest cell over    ``limits``: error-free wells, a
     template. Window 0 ends between two tied           the window's last two steps, the walk  net deletion before a window
     cells off the path, so each window                 starts there and the next window       boundary.
     boundary books a false indel and books             restarts from it (specification 7.5,
     position 128 twice.                                7.6).
R2   A cut-subread well holds the packer      serious   Every packet is bounded (pieces of at  ``workload``: a cut-subread well
     while another engine's head beat holds             most 1,024 calls) and the packer       among four open wells, with
     ``in_ready`` low, so the long well's               grants only an engine that holds a     backpressure. No bound on
     remaining beats never arrive.                      whole packet (specification 3.2, 5.2,  ``in_ready`` low time is checked
                                                        7.8).                                  yet.
R3   400-base inserts: a window restart at    serious   Windows run on across pass ends, and   ``workload``, ``inserts400``,
     every pass stalls the band up to 224               the figure counts every call accepted  ``inserts2000``: figure at most
     cycles, and the figure reaches about               over a long workload (specification    2,100 each.
     2,560.                                             7.4, 7.5).
R4   A path on odd anti-diagonals: the last   serious   A one-word write-back buffer retires   ``limits``: deletion before a
     write-back of one walk and the first               in the bank's next idle cycle and      boundary, against the model.
     read of the next hit the same                      forwards to a read (record             Bank-conflict assertion in the
     single-port bank in one cycle.                     accumulator, not visible at the        accumulator.
                                                        ports).
R5   A 45-base adapter with one inserted base serious   The matcher computes edit distance     ``limits``: adapters with one to
     has 16 or 17 mismatches in its best                with a Myers column, one base per      three indels. ``workload``:
     window, so mismatch counting misses most           cycle (specification 7.2).             adapters with substitutions and
     adapters.                                                                                 indels.
R6   A well ends in an unclosed 1,000-base    serious   The last subread is folded as an open  ``limits``: wells ending
     subread, half of which is already in the           pass with a free template end          mid-pass at several points.
     records when the end of read arrives.              (specification 7.1, 7.4).
R7   A 16-window pass whose window 9 exceeds  serious   The late change is read per window     The late change's own testbench
     the late limit, after windows 0 to 8 are           (specification 8). The requirement     run with the limit set. Not
     written.                                           speaks of a pass, so this reading      written yet.
                                                        needs the customer's consent.
R8   126 passes of a short insert: counts     serious   A record saturates as a unit and every ``limits``: more than 63 passes,
     stop at 63 while sums grow, so the mean            field is halved in the same write      means against the model.
     pulse width doubles and overflows.                 (specification 7.6).
R9   An AXI4-Lite reset or an adapter rewrite serious   Each engine latches ``cfg_*`` when it  ``axi_reset``, ``registers``:
     changes ``cfg_*`` under four open wells.           accepts a start of read (specification adapter rewrite with wells open.
                                                        2.2, 6.2, 7.1).
R10  A missed adapter merges two passes, and  serious   A subread longer than 1.5 m is capped  ``limits``: a well with one
     alternation then gives every later pass            and counts as two passes for the       adapter removed.
     the wrong strand.                                  strand order (specification 7.1).
R11  Software writes zero into the reserved   moderate  A limit of zero means no limit         The late change's run with the
     field, and the late change then drops              (specification 8).                     limit at zero against the frozen
     every window with an error.                                                               stream. Not written yet.
R12  Ten back-to-back error beats give ten    moderate  Event and error counters run on        ``errors``: ten back-to-back
     ``clk`` strobes, of which an ``aclk``              ``clk`` and are read over the          errors, counters read back.
     counter sees five.                                 synchronous path (specification 6.1).
R13  A partition synthesized to 21,000 cells  serious   ``BAND_W`` is set between 48 and 64    First synthesis and first
     at W = 64 places at 23,000 to 27,000               from the first placed count, and SRAM  placement of ``fold_engine``
     once hold buffers, scan repair and the             clock pins hang on the register tree.  (runs table).
     clock tree are added.
R14  A side computed from finished cell area  moderate  The side is derived from the           The floorplan check in CI:
     starts at 50 to 52% instead of 54%, and            synthesized area, and SRAM gaps are at utilization at the floorplan and
     the SRAM gaps near 14 um lose their                least 14 um or closed.                 gap widths.
     taps.
R15  A single logic budget of 830 ps ignores  serious   Budgets per path class with LVT flops: Placed timing at SS per path
     the scan flop, derates and the SRAMs'              729, 573 and 500 ps.                   class at both levels, and the
     typical-only views.                                                                       SLVT share.
R16  M8 runs parallel to M6, so a strap over  moderate  M9 straps join the partitions' M6 pins Sign-off grid and drop checks of
     one row misses the mirrored row's pins             through via stacks, and the            both levels. Partition, run
     by about 0.9 um.                                   partition's drop is taken from those   fe-20: grid passes, drop 0.97%
                                                        joins.                                 from the via stacks. Top: not
                                                                                               run yet.
==== ======================================== ========= ====================================== ================================

3. Findings on the specification
================================

The following table gives each finding on the specification. Fixes that
the specification has taken are marked so, and the others are proposed or
accepted as known limits.

==== ======================================== ========= ====================================== ================================
Id   Failing case                             Severity  Fix                                    Covered by
==== ======================================== ========= ====================================== ================================
P1   A pass ends on step 254, so the next     moderate  Proposed and taken: a pass that begins A directed ``limits`` case with
     pass's first step is step 255. The pick            on step 255 gives no pick, step 255 is a pass starting on step 255, on
     sees only (0, 1) and (1, 0), both at 1,            dropped and the pass restarts from its every engine.
     takes (0, 1), and an error-free pass               origin (specification 7.5).
     books a deletion and an insertion on its
     first position.
P2   An open pass identical to the template's serious   Proposed and taken: the row-n cell is  ``limits``: error-free wells
     first n bases. Its row-n cell (n, n-1)             compared with the band over two        ending mid-pass must fold with
     ties the band minimum of 1 on                      anti-diagonals (specification 7.4).    zero indels.
     anti-diagonal 2n-1, so the pass ends
     there and books its last call as an
     insertion.
P3   Template ACG, insert ACXG: even passes   serious   Proposed and taken: tie order by       A directed ``limits`` case with
     book the insertion on position 1 and odd           strand, and an odd pass books an       indels in runs and alternating
     passes on 2, so neither record reaches a           insertion on m-j-1 (specification 7.3, strands, on every engine.
     majority. Template GAAC, insert GAC: the           7.6).
     two strands delete different As and both
     are flagged.
P4   A record with one count (pulse width     moderate  Proposed and taken: halving rounds     A directed ``limits`` case with
     100) halves on its 32nd insertion to N =           counts up and sums down (specification 40 passes that repeat one
     0 with a sum of 50, and the next match             7.6).                                  insertion and one deletion, on
     gives a mean of 150 in a 7-bit field.                                                     every engine.
     From counts 1, 1, 1, 1 the pulse-width
     sum later reaches 8,255 in 13 bits.
P5   Wells whose template is the only subread moderate  Accepted as a known limit at first,    ``registers``: single-subread
     give one 128-bit record per call, and              then fixed with S5: a consensus record wells that fill the packer queue
     the packer takes one record per cycle,             holds four template positions, so such under 90% stream backpressure.
     so the link runs at half rate.                     a well gives one record per four
                                                        calls (specification 4.3).
P6   A read that starts 600 bases into a      moderate  None. Accepted as a known limit,       None.
     1,000-base insert gives m = 400. Every             because the requirements make the
     full pass is capped and counts as two,             first pass the template (specification
     so forward passes are aligned to the               9).
     wrong strand.
P7   An adapter that lost one base moves the  minor     None. Accepted as a known limit        None.
     hit one position earlier, so the subread           (specification 9).
     loses its last call and a deletion is
     booked on the template end.
P8   A missed adapter on a 2,000-base insert  serious   Proposed and taken: the pass buffer    A ``limits`` case with a missed
     leaves 1,045 dropped calls in the pass             keeps only calls that the template or  adapter on a 2,048-call template
     buffer between one window's capped rows            a pass uses, removing adapter copies   and a 256-pass adapter-dimer
     and the next pass's rows. The buffer               and never storing a capped pass's rest well, on every engine.
     cannot take both, the window never ends            (specification 7.1).
     and the link stalls for good. A well of
     4-base inserts does the same with
     adapter calls (1,568 calls in one
     window).
==== ======================================== ========= ====================================== ================================

With the tie orders of specification 7.3, one substitution, insertion or
deletion is booked identically by both strands, in runs as well. Two edits
within a few bases can still be booked differently where a mismatch and an
indel cost the same (template TGTGGC, pass GATGG). This is a residue of
any tie rule, and a flag needs a majority of the passes, so it is not
counted as a fault.

4. Second review of the plan
============================

The plan was reviewed a second time, by reading only, after the RTL freeze.
Each case was then given a directed test in the ``hazards`` run (or, for
the late change, in its test plan) and run on the design as it stood. The
following table gives each case, what the run showed and the fix. The RTL
changes were made after the freeze for these cases.

==== ======================================== ========= ====================================== ================================
Id   Failing case                             Severity  Outcome and fix                        Covered by
==== ======================================== ========= ====================================== ================================
S1   Inserts of 10 bases with a 45-base       serious   Already handled. The writer stores no  ``hazards``: 4- to 18-base
     adapter. Each pass holds 55 calls of the           adapter call (P8), so a window of 256  inserts on all four engines at
     pass buffer if adapter calls are kept,             steps needs at most 382 calls. The run once, then one beside three
     a window spans about 700 calls, the                passed on the frozen RTL, and a copy   ordinary wells.
     buffer fills before the window ends and            with the ingress credit cut to 160
     the link stops for good.                           calls hung on the watchdog.
S2   A window holds the end of a noisy pass   serious   Fixed in the frozen design as a        The late change's test plan
     (60 edits) and the start of a clean one            provision, the gate itself being the   (verification 4): a noisy pass
     (2 edits). A gate on the window's                  late change. Each closed or capped     end and a clean pass in one
     distance drops or keeps both parts                 pass end's score is kept in its        window, judged per segment.
     together, and a pass inside one window             traceback word, and the walker sends   ``hazards`` checks the segment
     is never judged by its own score.                  one item per segment with its own      sums in the header.
                                                        score, so the change can gate each
                                                        segment (specification 7.5, 8).
S3   The first adapter is missed, so the      serious   Fixed. A closed pass 1 shorter than    ``hazards``: restarts, two
     template is insert, adapter and reverse            two thirds of the template restarts    restarts in turn, a restart with
     complement (1,645 bases for 800). Later            the fold from the next subread         no subread left, pass 1 one call
     passes match half of it, and the well              (specification 7.1).                   under and at the bound.
     leaves a corrupted consensus.
S4   Two adapters missed in a row give one    serious   Fixed. A capped pass advances the      ``hazards``: subreads with two
     subread of three inserts, which counts             strand order by the nearest whole      or three missed adapters, cut at
     as two passes, so every later pass is              number of inserts that it holds, at    the rounding points. ``limits``:
     aligned to the wrong strand.                       least two (specification 7.1).         563 capped passes.
S5   Four equal wells end together. Their     serious   Fixed. A consensus record holds four   ``hazards``: four rounds of four
     packets of 2,000 records wait for the              template positions and the emitter     equal wells that end on one
     packer one after another, the engines              sends one per cycle, so a packet takes beat, 2,427 cycles per kbase
     cannot start their next wells, and the             a quarter of the packer's time         before the fix and 2,096 after.
     link stalls (2,427 cycles per kbase).              (specification 4.3, 7.7).
S6   The next well latches ``cfg_*`` while    moderate  Already handled in the frozen design,  ``hazards``: a configuration
     the previous well is still being                   where only the front end reads the     write and an AXI4-Lite reset
     finished, so a limit written for the               configuration and keeps it per well.   while the previous well's last
     next well would act on the previous                The late change latches its limit with adapter is matched. A copy fed
     one.                                               the well and copies it to the back end from the live ``cfg_*`` failed.
                                                        at the well's first window
                                                        (specification 8).
==== ======================================== ========= ====================================== ================================

5. Budgets
==========

The following table gives the budgets that were recomputed. The band
figures assume a template preload of 6 cycles per pass (four template
words and the read latency) and a pick of 3 cycles per window, and an
engine that receives a quarter of the link (0.5 calls per cycle), so a
pass of n calls with a 45-call adapter arrives in 2(n + 45) cycles.

======================================== ================================== ==============================
Budget                                   Figure                             Result
======================================== ================================== ==============================
Pass buffer, rows one window needs       256 + 63 + 63 = 382 calls of 512   Holds, with only used calls
                                                                            stored (P8).
Pass buffer port, words per cycle        0.25 + 0.25 + 0.25 = 0.75          Holds.
Band against ingress, 400-base inserts   816 of 890 cycles per pass         Holds, 92%.
Band against ingress, 2,000-base inserts 4,006 + 16 picks of 4,090 cycles   Holds while a pick costs at
                                                                            most 5 cycles.
Score within a window                    at most 256 of 510                 Holds.
Record sums after halving                8,001 and 16,065 at N = 63         Fit 13 and 14 bits.
Packer intake, records per cycle         about 2/P for P passes             Holds for P of 2 or more (P5).
Partition side at 54%                    9,163 + 2,300 um2 in 146 um        53.8%.
Die from the floorplan                   354 x 332 um                       Near square.
======================================== ================================== ==============================

The rows of a window are bounded by its 256 steps, because a step moves
the band down by at most one row. The walker of the previous window may
still hold its own rows, so the band can wait for it, but it cannot wait
for its own walk. The bound therefore needs the pass buffer to hold no
adapter or dropped call between the rows of one window (P8).
