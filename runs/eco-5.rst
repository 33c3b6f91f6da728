.. ==========================================================================
.. eco-5.rst: top's late change on run top-37 and eco-4's views
.. ==========================================================================

=================================================================
Run eco-5: late change on the top of run top-37, on eco-4's views
=================================================================

Run eco-5 ran ``make eco-late-ccs_top`` at eight threads on run top-37's
final database, with the changed partition of run eco-4 (its LEF, its
three timing views and its GDS taken as made, ``make -o``). It follows
run eco-4t, whose patch rebuilt the register file's read path from 514
cells and whose full reroute left 1,226 markers in the spine.

1. Patch
========

The register file's diff now ORs the limit into read data bits 31:16
after the read multiplexer, with the select kept as a wire
(``distance_limit_read``), and ``eco_patch.py --rectify`` keeps each of
those 16 registers' frozen input net behind one ``AO21x1_ASAP7_75t_L``
(*Monsaraz-CCS read folder late change patch*, section 6.1). The
following table compares the two patches.

============================ ========== ==========
Figure                       eco-4t     eco-5
============================ ========== ==========
New registers                16         16
Changed endpoints            80         80
Gates copied                 498        56
Inputs rectified (AO21)      0          16
Cells added by the patch     514        88
Cells of old logic removed   471        64
Setup at global route (ps)   -129.8     +32.2
============================ ========== ==========

The 64 removed cells are the tie cells of the four partitions'
``cfg_spare`` pins, which the register file's limit now drives. The new
cells were legalized up to 32.5 um from their neighbours' mean.

2. Routing
==========

The route step was run four times on this patch, each time on a fix of
the one before.

1. The round of the 156 touched nets went from 1,550 markers to 69 and
   then stopped on a pin that no net of the change reaches::

       [ERROR DRT-1231] Pin u_regfile.cfg_adapter_len\[1\]_reg/SE does not have access point

   The full reroute that followed was stopped in its first pass (3,088
   markers at 80%), since the same step of eco-4t had ended with 1,226.
   Fix: the net of such a pin (``net13677``, a scan enable leaf) loses
   its wires too and the round runs again.
2. The round then ran past the pin and stopped at 53 markers, through 16
   passes. Shorts between new flops and frozen M2 wires over them
   (``net8694``, ``net15719``, ``net12048`` across
   ``u_regfile.cfg_distance_limit[1,4,7,10,12]_reg``), V5 cut spacing and
   end-of-line keep-out against the rails on the limit nets. Fix: the
   nets named in the markers lose their wires and the round runs again,
   up to four times.
3. The patch step's log showed that the 16 limit nets into the
   partitions' ``cfg_spare`` pins were held unrepaired::

       [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_eng1/cfg_spare[6]' is dont_touch. Cannot insert a buffer.

   Each was left on one ``INVx1`` across the die. Fix: the hardened
   partitions are no longer held dont_touch during repair, since the
   resizer can neither move nor size them. The partition's own round is
   unchanged by it (its list of hardened blocks is empty), and run eco-4
   made again with this flow in the repository's build folder gave the
   same netlist, DEF, LEF and timing views byte for byte.
4. With 35 repair buffers more, the round of 172 touched nets stopped on
   the same pin, ran again past it, and then stood at 41 markers through
   four rounds of the nets at fault. Every round left the same shorts of
   the frozen M2 wires over the five new flops: a DFF's M2 obstruction
   lies on two of its row's tracks, and those nets' global guides keep
   them on M2 there. The full reroute of every signal net followed, and
   was stopped at 593 markers in its second pass.
5. A scratch session on the same patch database gave the 21 nets of
   those markers and the scan enable net new global routes
   (``global_route -start_incremental``, one pin of each net
   disconnected and connected again, ``-end_incremental``), stripped them
   and the touched nets, and ran one round: 1,354, 42, 25 and then 0
   markers. The same new guides given inside the route step's session,
   after its earlier rounds, gave 5,524 markers in the first pass and
   41 again after 16. Fix: a round that leaves faults ends the route
   step, which runs again in a new session (at most four), where the
   nets at fault so far get new guides and lose their wires before the
   round (``1_patch.faults``).

6. With that step, the round routed clean in its second session: the
   first stopped on the same pin, and the second, with ``net13677`` given
   new guides first, went 1,279, 59, 31, 0. The repair step's round of 52
   nets went 454, 11, 2, 0.

The round's extracted timing then showed what the global-route estimate
(+32.2 ps) had not::

    patched_setup_ps     -189.1
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -189.150 |    -7299.1 |    -1632.0 |     16 | u_regfile.s_axil_rdata\[27\]_reg/D
    final |       0 |      48 |        0 |      0 |     0 |    +0.0% | -123.659 |    -6704.6 |     -788.7 |     15 | u_regfile.s_axil_rdata\[27\]_reg/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The 16 ``AO21`` cells had been placed at the mean of their neighbours,
which counted the pins of all four partitions on the limit nets, so that
they stood up to 70 um from their read data registers. Repair on the new
cells alone left -120.7 ps (TNS -858.0 ps, 15 endpoints). The following
table gives the round's figures.

=============================== =================
Figure                          Value
=============================== =================
``cells_added``                 125
``cells_removed``               64
``cells_moved``, resized        0, 0
``nets_rerouted``               175
Router markers                  0
Setup, hold before              +10.0 / +5.8 ps
Setup, hold after               -120.7 / +6.3 ps
=============================== =================

Fix: the placement of new cells leaves the partitions' pins out (run
eco-6).

3. Partition sign-off with the new bench
========================================

The ECO bench's ``shared_window`` case gained three wells that catch the
accumulator's write-back mutant (survivor 8 of eco-4, *Testbench runs of
the edit-distance limit*, section 4). ``signoff run
signoff/fold_engine_eco.toml --record -j 6`` on eco-4's databases with
that bench::

    PASS  bench        15 of 15 items passed, 755 s
    PASS  gatesim      24 of 24 items passed, 1182 s
    PASS  mutants      2 of 2 items passed, 1459 s
            note: survivor 99 (control): build/eco/rtl/engine/fold_accumulator.sv:274: '!merge' stuck at 1, in the logic of u_accumulator.needs_read
            note: survivor 106 (control): build/eco/rtl/engine/fold_band.sv:825: u_band.u_minimum.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_band.end_strand
    SIGNOFF PASS fold_engine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Mutants are 30 of 30 and 18 of 20 in control logic. The two survivors
change only timing (a bank read whose data is never used) or a register
that is loaded again before any output reads it; no test on the
testbench was found that catches them, and they stay listed. The figures
written to ``runs/signoff.csv`` equal eco-4's.
