.. ==========================================================================
.. fe-6.rst: first partition clock tree, hold repair failed
.. ==========================================================================

==================================================
Run fe-6: first partition clock tree (failed)
==================================================

Run fe-6 took the partition of commit e3a185f through placement with the
scan budgets at 300 ps and SLVT allowed in setup repair, then built the
clock tree. The tree used BUFx12 LVT buffers, clock nets estimated on M5,
and the SRAM clock pins hung on the register tree after it was built.
Hold repair stopped the stage::

    [INFO RSZ-0046] Found 5894 endpoints with hold violations.
        final |       0 |    9828 |            0 |    +4.5% | -43.643 | -417.946 | u_accumulator.read_bank[0]_reg/SI
    [INFO RSZ-0032] Inserted 9828 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The 81 clock gates each head a subtree of their own, so the tree builder
delayed the ungated registers by five buffers to meet the gated ones. The
result spread the registers from 360 to 480 ps of insertion at SS, with
neighbours on gated and ungated branches up to 140 ps apart. The SRAM
clock pins came 50 to 80 ps after their registers. Scan shift paths, which
join neighbouring flops regardless of their branch, were half of the hold
failures, and SRAM inputs a quarter. The clock gates' own enables lost the
delay of their subtrees (180 to 240 ps) and ICGx1_R's setup of 90 ps::

    u_walker.path_cell[0]_reg/QN -> u_walker.u_history_gate.u_icg/ENA    -352.0 ps before repair

Three changes followed, each tried on the placed database of this run
before repair. The clock gates are resized to ICGx3_ASAP7_75t_L before
the tree. After the tree, each chain is reordered so that the flops of
one clock leaf follow each other, the leaf groups along the chain's own
snake and the flops of a group nearest first. The hold margin went from
15 to 10 ps. The following table gives the figures before repair.

================================ ========== ========== ==========
Item                             fe-6       gates x3   and chains
================================ ========== ========== ==========
Setup WNS, before repair (ps)    -352.0     -286.9     -301.8
Setup TNS, before repair (ns)    -34.9      -27.9      -37.7
Hold-failing endpoints           5,894      2,654      1,485
================================ ========== ========== ==========

The chain order costs setup before repair, because the SI branches on the
functional QN nets grow, and it saves about 1,200 hold endpoints. Orders
that followed the old chain positions or ignored the snake lost 15 to
32 ns of TNS and were dropped. Smaller or tighter clusters and buffer
spacing changed the spread of the tree by less than 20 ps.

Not run: global routing and later stages.
