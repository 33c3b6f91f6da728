.. ==========================================================================
.. top-48.rst: top on the partition of run fe-36
.. ==========================================================================

============================================
Run top-48: top on the partition of run fe-36
============================================

Run top-48 built the top from synthesis to GDS at eight threads
(``make gds``, flow of commit ``6db3455``) on the timing views of run
fe-36. Its flow is top-47's; only the partition's views changed. The
session that started it ended during the change round, and the round
and the final stage were run again from the routed database (the stages
are keyed by content, so ``make gds`` took up at the change round).

1. Flow
=======

The following table follows the run through the stages, from the flow's
own timing.

=========================== ========== ========== ========== ==========
Item                        placed     tree       global     final
=========================== ========== ========== ========== ==========
Setup WNS at SS (ps)        -10.5      0.0        0.0        0.0
Hold (ps)                   -13.8      0.0        -11.9      0.0
Cells                       18,919     21,168     21,946     22,650
SLVT share (%)              0.1        0.1        0.1        0.2
Router violations                                            0
=========================== ========== ========== ========== ==========

The change round took two pad buffers off ``aclk``'s root::

    [INFO FLW-0096] aclk crossing registers late by 38.0 ps at ss, 30.9 ps at ff; pad step 26.5 ps
    [INFO FLW-0096] aclk crossing registers late by 13.8 ps at ss, 16.9 ps at ff; pad step 26.5 ps
    [INFO FLW-0096] aclk crossing registers late by -10.5 ps at ss, 2.7 ps at ff; pad step 26.6 ps
    [INFO FLW-0099] aclk: 2 pads off the root at 47 and 617 crossing registers

It then ran four slew rounds (84 pins over 272 ps at the first, 68 at
the last), made 85 drivers stronger, added 225 repeaters, 3 knot
repeaters, 47 buffers by repair_design and 431 hold buffers, changed 742
cells and routed every net again with no router marker.

2. Checks
=========

``make -k checks`` on fe-36 and top-48, with the budgets file of commit
``6db3455``:

=============================== =================================================
Check                           top-48 on fe-36
=============================== =================================================
Scan shift                      pass, 4 chains and 19 chains
Flat timing at SS               fail: slack -5.0 ps (top alone +19.6 ps, partition
                                +1.0 ps), from ``u_packer.rec_ready[2]_reg`` to
                                ``u_eng2/u_accumulator.ring_used[10]_reg``; 30 pins
                                used beyond their budgets (worst
                                ``u_eng1/beat_data[41]`` 670.7 ps of 632 ps,
                                ``u_eng2/rec_ready`` 342.2 ps of 282 ps); no pin
                                over its slew limit
Flat timing at FF               pass, +6.8 ps, every hold budget held
Targets                         fail: crossing skew -44.2 ps at SS, -45.0 ps at TT
                                and -45.6 ps at FF (limit 45 ps), worst
                                ``u_regfile.write_word[1]_reg`` to
                                ``u_counters.count[388]_reg``; every other target
                                passes
Top's own drop check            pass: 1.18% VDD and 1.56% VSS at the top's cells,
                                1.02% and 1.38% at the partitions' joins
=============================== =================================================

On the flat path, ``ring_used[10]_reg`` is clocked 102 ps before the
packer's register (467.3 against 569.6 ps of clock network delay), and
the top's part of the path (from the packer's register to the
partition's pin) takes 268.4 ps.

3. Sign-off
===========

``signoff run signoff/ccs_top.toml --record -j 6`` (signoff 1.6d, commit
``5f7bcd9``) ended::

    FAIL  clocks       13 of 16 items passed, 856 s
            fail port_skew/func/SS/clk: 0.048298 ns (at most 0.04545), u_stream_port.m_axis_tdata[141]_reg/CLK at 0.475, mean 0.5233; 29 of 938 port registers over
            fail slew/func/TT: 66.285 ps (at most 60), u_regfile.write_word[1]_reg/CLK; 3 of 3217 pins over
            fail slew/shift/TT: 66.285 ps (at most 60), u_regfile.write_word[1]_reg/CLK; 3 of 3217 pins over
    OPEN  levels       0 of 1 items passed, 0 s
            fail fold_engine: no run of its own has judged this GDS
    SIGNOFF FAIL ccs_top (not signed off): 27 passed; failed: clocks; open: levels

Every other check passed: setup +19.6 ps, hold +9.2 ps, drop 1.20% (VSS)
and 0.95% (VDD), DRC, LVS, mutants and the gate-level runs (24 of 24).

``levels`` failed because the partition's GDS had been streamed again
when the session began: the new checkout's ``flow/lib/stream.py`` was
newer by date than the GDS, and the stream wrote that day's time stamp
into it, so its bytes differed from the GDS that fe-36's sign-off had
judged. Commit ``04448b1`` keys the stream by content and writes the GDS
without time stamps.

4. Causes of the clock misses
=============================

Read on top-48's final database in sessions of the flow's own (ss and
ff loaded, the flow's parasitics):

- The 29 port registers over the limit, and 90 more between 33 and
  48 ps ahead of the mean, are on the leaves of ``clock_tap_12``,
  ``clock_tap_14``, ``clock_tap_16`` and ``clock_tap_18``; ``clock_tap_18``
  is behind the stream port's head gate (``u_stream_port.u_head_gate.u_icg``,
  one pad between the trunk and the gate). Their latency as sign-off
  measures it, without the SDC's derates, is 475 to 490 ps against a
  mean of 523.3 ps. The flow's steps that judge port registers read a
  pin's ``arrival_max_rise``, which carries the late derate of 1.05
  (506.0 ps for ``m_axis_tdata[141]_reg``), against the mean without it,
  so they read every register about 25 ps later than sign-off does.
- The leaf net ``clknet_4_15__leaf_aclk_root_net`` (BUFx12, eight
  registers) runs 67 um down the channel to ``u_regfile.write_word[0]``
  to ``[2]_reg``, which read 70 to 73 ps of slew at SS. A BUFx24 in the
  BUFx12's place left 65.2 ps. The same three registers are the late
  end of the worst crossing pair.

Commit ``c0a3962`` adds both to the top's change round (run top-49).
