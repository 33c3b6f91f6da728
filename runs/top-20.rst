.. ==========================================================================
.. top-20.rst: top of the frozen RTL on the routed partition
.. ==========================================================================

========================================================
Run top-20: top of the frozen RTL on the routed partition
========================================================

Run top-20 placed the top of the frozen RTL (commit ``a9d0d98``) around
the routed partition of run fe-20, from its LEF and its Liberty views of
each corner, at eight threads. It used the flow of commit ``d134b3e``
with two changes that were committed after it: the bracket fix in the
scan output buffers (``flow/lib/scan.tcl``) and the move of cells left
over the partitions to the spine's edge before legalization
(``flow/lib/detail_place.tcl``). The partition's files were held with
``make -o``, because the newer flow would have rebuilt it. A rebuild
from the current commit therefore gives a slightly different partition
and top.

The first two attempts stopped in the first legalization (DPL-0036). The
buffers of the north pins stood at their pins, a partition's height above
the nearest free row, and the legalizer searches about 100 rows. A
search of 250 um had not ended after eleven minutes. Moving such cells
to the spine's edge first (453 cells) let legalization finish in seconds.

The following table follows the top through the stages. Placement slack
is taken with ideal clocks, the tree's with the built tree and placement
parasitics.

=========================== ========== ==========
Item                        placed     tree
=========================== ========== ==========
Setup WNS at SS (ps)        -41.8      -112.9
Setup TNS at SS (ns)        -0.05      -0.34
Hold (ps)                   0.0        -4.9
Cells                       18,417     23,210
SLVT share (%)              0.1        0.3
=========================== ========== ==========

The die is 409.86 x 389.34 um with partitions of 172.26 um, a 40.50 um
spine, a 10.80 um channel and a 50.22 um east column. The top's chains
16, 17 and 18 hold 1,496, 1,497 and 192 registers. The worst placed
paths by class were::

    reg_to_reg      112.6  u_packer.select[1]_reg/QN -> u_packer.u_queue.write_data[24]_reg/D
    from_input       -4.2  rst_n -> m_axis_tvalid_reg/D
    to_output       -41.8  u_stream_port.spare_data[102]_reg/QN -> scan_out[17]
    into_block      152.1  rec_ready[0]_reg/QN -> u_eng0/rec_ready

After the tree the worst path is ``rec_ready[2]`` into ``u_eng2`` at
-112.9 ps, where the partition's clock pin and the top's registers are
balanced apart. The end of top chain 17 lies in the east, far from its
north pin. Global routing left no overflow, but the stage then stopped
in legalization after its repair (DPL-0036 on three repair buffers, such
as ``wire18087``, in the packed trace station regions). The flow removes
such buffers and legalizes again from commit ``5e41b29``, made after this
run. Detailed routing, GDS and the top's sign-off run have not been run.

.. image:: ccs_top_top-20_place.png
