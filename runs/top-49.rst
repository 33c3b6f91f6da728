.. ==========================================================================
.. top-49.rst: top of record on fe-36, clock pins mended in the round
.. ==========================================================================

===================================================================
Run top-49: top of record on fe-36, clock pins mended in the round
===================================================================

Run top-49 took top-48's routed database (``8_route.odb``, same synthesis,
floorplan, tree and routing) through the top's change round of commit
``c0a3962`` and the final stage again (``make gds`` at eight threads; the
stages before the round are keyed by content and were not run again).
The round adds one section ahead of the crossing rebalance, which now
follows it:

- port registers of ``clk`` more than 30 ps ahead of the mean, judged by
  the latency that sign-off reads (no derate), are clocked later: a leaf
  net most of whose registers are such is given a pad buffer ahead of its
  driver, and each one still ahead gets a buffer of its own;
- the registers of a clock leaf net whose clock pins read over 55 ps of
  slew at SS move to a copy of the leaf's driver at their centre, fed
  from the driver's input net.

1. Flow
=======

The stages up to routing are top-48's (record top-48). The round gave::

    [INFO FLW-0078] Early port registers of clk: 15 pads ahead of leaf drivers, 8 registers clocked later one by one.
    [INFO FLW-0079] clknet_4_15__leaf_aclk_root_net: 3 registers moved to clkbuf_4_15__f_aclk_root_net_far_0, a copy of clkbuf_4_15__f_aclk_root_net
    [INFO FLW-0096] aclk crossing registers late by 33.4 ps at ss, 27.0 ps at ff; pad step 26.5 ps
    [INFO FLW-0096] aclk crossing registers late by 9.3 ps at ss, 12.9 ps at ff; pad step 26.5 ps
    [INFO FLW-0099] aclk: 1 pads off the root at 47 and 617 crossing registers

The three ``write_word`` registers read 65.6 to 67.5 ps of clock slew on
the routed wires before the round. The round then made 85 drivers
stronger, added 226 repeaters, 3 knot repeaters, 47 buffers by
repair_design and 488 hold buffers, changed 824 cells and routed every
net again with no router marker. The final stage gives 22,733 cells,
0.2% SLVT, and setup and hold met at its margins.

2. Checks
=========

``make -k checks`` on fe-36 and top-49, with the budgets file of commit
``6db3455``:

=============================== =================================================
Check                           top-49 on fe-36
=============================== =================================================
Scan shift                      pass, 4 chains and 19 chains
Flat timing at SS               fail: slack -12.9 ps (top alone +14.5 ps, partition
                                +1.0 ps), from ``u_packer.rec_ready[2]_reg`` to
                                ``u_eng2/u_accumulator.ring_used[10]_reg``, six more
                                paths from the same register between -4.2 and
                                0.0 ps; 43 pins used beyond their budgets (worst
                                ``u_eng2/rec_ready`` 350.0 ps of 282 ps,
                                ``u_eng3/cfg_adapter[28]`` 430.9 ps of 370 ps); no
                                pin over its slew limit
Flat timing at FF               pass, +7.5 ps, every hold budget held
Targets                         pass; crossing skew -36.0 ps at SS, -34.5 ps at TT,
                                -33.5 ps at FF (top-48: -44.2, -45.0, -45.6)
Top's own drop check            pass: 1.18% VDD and 1.57% VSS at the top's cells,
                                1.02% and 1.38% at the partitions' joins
=============================== =================================================

The top timed on fe-36's views reads the worst flat path 27 ps better
than the flat run does. That difference, at the partition's ``rec_ready``
pin, was not traced further.

3. Sign-off
===========

The first run, ``signoff run signoff/ccs_top.toml --record -j 6``
(signoff 1.6d, commit ``9f6c47f``), ended::

    FAIL  ir           0 of 2 items passed, 1122 s
            fail drop/VSS: 2.8196 % (at most 2), 19.7 mV at u_eng0 (89.64, 302.913)
            fail drop/VDD: 2.8877 % (at most 2), 20.2 mV at u_eng0 (89.64, 303.297)
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row ccs_top:levels:*: remove the row
    SIGNOFF FAIL ccs_top (not signed off): 27 passed; failed: ir, levels

``levels`` passed on its own item (fe-36's run judged this GDS) and
failed only on the pending row written for top-48, which was then
dropped. Every other check passed:

=================================== ============================================
Item                                top-49
=================================== ============================================
Setup, worst corner                 +14.5 ps (``u_packer.rec_ready[2]_reg`` to ``u_eng2/rec_ready``)
Hold, worst corner                  +8.4 ps at FF
Port register skew                  29.1 ps (clk) and 27.8 ps (aclk) at SS; top-48: 48.3 ps
Clock slew at TT                    26.2 ps; top-48: 66.3 ps
Clock skew                          50.4 ps
Power at TT                         288.6 mW, the block
DRC, LVS, equivalence               pass (258 rules)
Gate-level runs, mutants            24 of 24; pass
=================================== ============================================

The drop check read 2.82% (VSS) and 2.89% (VDD) at ``u_eng0``, the
figures that every top from top-28 to top-43 gave, where top-47 and
top-48, on the same grid and partitions' joins, read 1.20% at an SRAM of
the packer. The check feeds each partition's current at 16 points on M1,
where the layout joins each partition at 512 V6 arrays a net; the own
check passes (section 2). The row ``ccs_top:ir:drop/*`` is a tool row
again. The second run, on the commit with the rows restated, is given
in section 4.

4. Sign-off with the rows restated
==================================

``signoff run signoff/ccs_top.toml --record -j 6`` on commit ``cd61ad0``,
whose pending rows hold the drop check's tool row and no levels row,
ended::

    OPEN  ir           0 of 2 items passed, 1038 s
            fail drop/VSS: 2.8196 % (at most 2), 19.7 mV at u_eng0 (89.64, 302.913) [open: tool: ...]
    SIGNOFF OPEN ccs_top (not signed off): 28 passed; open: ir

with the figures of section 3 unchanged; ``levels`` passed on fe-36's
run. The run wrote its figures to ``runs/signoff.csv``.
