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
S6, and a review of the plan of changes for closure gave findings C1 to
C10 (section 6).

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

6. Review of the closure plan
=============================

The plan of changes for closure (*Monsaraz-CCS read folder floorplan and
clocking*, section 7) was checked against the specification's limits by
working concrete cases through it. The cases use the routed databases,
parasitics, partition views and sign-off results of runs fe-24 and top-24,
which were read and not changed. Section numbers in the table refer to
that document. No flow stage or sign-off run was made for this review,
and none of the fixes below is built.

A finding is high when the plan as written cannot be built or misses a
locked limit, medium when it would mislead a check or a record, and low
when the plan holds and only a figure or a detail changes.

The following table gives each finding with its proposed fix and the run
that is to cover it.

==== ======================================== ========= ====================================== ================================
Id   Failing case                             Severity  Proposed fix                           Covered by
==== ======================================== ========= ====================================== ================================
C1   Run top-24 has no row in either channel. high      The top keeps its channel rows before  Row and end cap counts in the
     The tap command's minimum row width of             the grid is built, with a minimum row  pdn stage's log (2,742 rows and
     14 um removes every channel row (10.82             width below 9.7 um for the tap         5,484 end caps), and sign-off's
     um less two 0.54 um halos, 9.74 um). The           command, so that each of the 1,296     placement check on top-25.
     pdn log counts 1,446 rows before and               channel rows gets two end caps and
     after the cut and 2,892 end caps, and              rails joined to the channel's four M5
     the DEF has no row between the                     straps. The blockage stays until
     partitions. No M1 or M2 rail is built              repair. At 0.10 um2 a BUFx4, the 447
     there either, so opening the blockage              repeaters fill 2.7% of the north
     before repair finds no site for the                channel's 1,705 um2 of rows.
     repeaters of section 7.2.
C2   Pins at the channel's north end. The     low       None needed for the counts. ``clk``    Sign-off's routing check on
     channel holds 226 M5 and 169 M7 tracks,            and ``aclk`` take M5 tracks clear of   top-25, and the pin positions in
     of which the straps block 19 and 22. The           the M5 straps (x 180.60 to 180.91 and  the floorplan stage's log.
     flow's pin procedure puts the 75 M5 pins           186.00 to 186.31), so that their wires
     0.144 or 0.192 um apart and the 74 M7              need no step.
     pins 0.128 or 0.192 um apart, each on a
     track of its own. 16 pins (6 on M5, 10
     on M7) stand over a strap and must step
     aside in the 2.5 um between the straps'
     ends (y 392.00) and the pins. One is
     ``clk``, because the channel's VDD M7
     strap stands at its centre (x 182.27 to
     182.82). In run top-24 the clock came
     down 176.8 um of M5.
C3   Repeater spacing on the extracted RC. In low       None needed. The wire figures of       Sign-off's electrical check on
     run top-24 the router took the north               section 7.2 name M3 as the worst       the routed top-25 (slew at SS).
     wires down on M3. ``scan_in[5]`` ran               layer.
     175.5 of 184.6 um on M3 with 5,744 ohm
     and 26.8 fF (31 ohm/um), against 19.4
     ohm/um for ``clk`` on M5 and 13.2 for
     ``rst_n`` on M7. Unbuffered, that wire
     reached 346 ps at its first cell
     (``hold14495/A``) for an Elmore delay of
     120 ps. A 60 um segment of M3 is 1.9
     kohm and 12 fF, an Elmore delay of 12
     ps, and at the worst ratio of run top-24
     (970 ps for 222 ps at ``input174/A``)
     its slew stays below 60 ps.
C4   Budgets of the north ports. Scan and     low       None needed. Note that the AXI4-Lite   Sign-off's setup, output_setup
     reset inputs keep 909 - 364 - 27 = 518             inputs pass logic before their first   and port_skew items on top-25.
     ps less setup, and a port buffer, three            register, so their slack follows the
     repeaters and 175 um of M3 take about              port wire.
     180 ps. The worst AXI4-Lite path of run
     top-24 (``s_axil_araddr[9]`` through the
     read decode into
     ``u_regfile.s_axil_rdata[6]_reg``) met
     by 21.1 ps with 339 ps in its unbuffered
     port wire and first buffer, which
     repeaters bring to about 180 ps. The
     scan input stages then need no late
     clock, which takes 40 ps off the 54.8 ps
     port skew.
C5   Static drop of the top's share with the  high      Denser top straps, derived in the      Sign-off's ir check on top-25,
     grid of section 7.4. A resistive model             floorplan document before the run. In  and the partition's own drop on
     of the VSS net (partition M6 pins, M7,             the same model, M8 and M9 at a pitch   its new supply points (1%).
     M8 and M9 straps and their vias at                 of 10.8 um a net give 15.1 mV at 1.6
     sign-off's sheet and cut resistances,              um and 12.7 mV (1.8%) at 2.0 um, the
     63.3 mW a partition spread along its               widest that the rules allow.
     pins, 28 mW on the spine and east
     column, the configuration's 225 bump
     points) gives 27.8 mV (4.0%) at the
     worst M6 to M7 join and 21.3 mV (3.0%)
     on M9, against 14 mV for 2%. The same
     model gives 33.6 mV for the grid of run
     top-24, where sign-off measured 49.7 mV,
     so it reads about a third low.
C6   The spine's two outermost VSS rails (y   high      Both rails are joined to every spine   Sign-off's ir check on top-25,
     177.66 and 217.08) reach M5 at 13 places           M5 strap, for example by ending the    with the cells of rows 177.66
     only (x 2.46, 180.66, 186.06 and the               VSS straps on the rails instead of at  and 217.08 read from its voltage
     east column), because the spine's VSS M5           the halo, or their rows are left       file.
     straps stop short of them (y 178.18 to             empty.
     216.56). In run top-24 a cell on the
     upper rail 54 um from its nearest join
     (``input177`` at 126.8, 217.1) dropped
     24.6 mV (3.5%). The lower rail's row
     reached 9.6 mV and the other spine rows
     at most 5.8 mV. Section 7.4 keeps the
     spine's grid, so the miss stays.
C7   Section 7.4 lets an own drop check stand medium    The stand-in is dropped. Sign-off's ir Sign-off's ir check on top-25.
     in where sign-off feeds a partition's              check gives the only drop figure of
     whole current at one node. It does not.            the top, and a miss stays listed with
     In run top-24 the 90 mA of ``u_eng1`` on           its figure.
     VSS enter through 1,280 M6 to M7 via
     resistors, none above 1.63 mA, and its
     M6 pin segments carry at most 3.2 mA. An
     own drop check would also copy
     sign-off's ir check, which the project
     may not do.
C8   The M7 straps and joins over the         low       None needed, apart from the count of   Sign-off's drc and grid checks
     partitions. The partition's M6 pins run            columns and rows. The partition grid   on top-25.
     from x 1.08 to 173.88 in its own frame,            keeps no direct M6 to M9 join, whose
     so every M7 strap over it crosses all 64           bar cuts 34 nm apart gave the V6 and
     pins in each orientation. That gives 16            M7 width markers of run top-24.
     columns by 32 rows, 512 joins a net (the
     section gives 32 columns by 16 rows). A
     join of 0.544 by 0.288 um takes 3 by 2
     cuts at 0.34 by 0.08 um, 48 nm apart
     against 45 nm, and 0.544 um is below the
     640 nm M7 maximum and an odd multiple of
     32 nm. The straps block 22 of 169 M7
     tracks in 10.8 um (13%).
C9   The drc check of run top-24 ran on 336   medium    The top's drc also runs with further   Sign-off's drc on top-25 with
     of the die's 1,680 windows, so its 8,685           seeds, its record gives the number of  further seeds.
     V6 markers stand for about five times as           windows checked, and the open item
     many. They lie over all four partitions            states where the markers lie.
     (y 7.6 to 391.6), not only along their
     north edges as the open item states. One
     sample does not show every strap end,
     such as the 22 M8 length markers at x
     176.65, where a VSS M9 strap straddles
     the east edge of ``u_eng0``.
C10  ``clk`` and ``aclk`` run 175 um down the low       Both clock wires get a non-default     None. The spacing can be read
     channel between signal wires at the                rule of double spacing from their pins from the routed DEF of top-25,
     minimum spacing of their layer, with a             to their root buffers.                 and the coupling stays
     mean pin pitch of 0.0725 um. OpenSTA                                                      unanalysed.
     does not analyse crosstalk, so no check
     of sign-off sees the coupling on the two
     clock wires.
==== ======================================== ========= ====================================== ================================

The figures of C2 and C8 were counted from the technology LEF, the
partition's LEF and the routed DEF of run top-24, with the pin positions
of C2 computed by the flow's own pin procedure and the kit's track
offsets. The wire figures of C3 and C4 are Elmore delays computed from
the parasitics of run top-24, not timing runs. The drop figures of C5
come from a resistive model of the VSS net alone, solved outside the
flow, and are estimates. They leave out the M1 to M5 grid and the
spine's rails, so C6 rests on sign-off's own voltage file of run top-24.

The findings were built as follows, in commit ``8127c97`` unless another
is named. The runs that cover them are named in the table.

- C1: the top gives the tap command a minimum row width of 5 um, and
  the channel rows keep their rails, end caps and taps (2,600 cells in the
  channels of the top's grid stage).
- C2: ``clk`` and ``aclk`` stand on M5 at the channel's centre.
- C5: M8 and M9 are 2.0 um wide on a 10.8 um pitch over the whole die,
  and each bump pad feeds every M9 strap of its net under it.
- C6: the grid's halo around the partitions is 0.27 um, and the spine's
  VSS M5 straps now run from y 177.64 to 217.10 um, across both outer
  rails.
- C7: the finding was examined further. Sign-off's voltage file lists
  each partition as a single node at its centre on M1, and an own model
  that feeds each partition there reproduces sign-off's figure for run
  top-24 (7.17% against 7.09%), while the same grid with each partition's
  current spread over its joins gives 4.65% at the worst join. The via
  currents that the finding read flow out of that one node through the
  partition's M6 pins. The tool item and the own check of the top's drop
  (``make ir-top``, commit ``8145cd2``) therefore stand.
- C8: the floorplan document gives 16 columns by 32 rows.
- C9 and C10 are not built. The top's drc keeps sign-off's sampling, and
  the clock wires down the channel have no double-spacing rule, so their
  coupling stays unanalysed.
