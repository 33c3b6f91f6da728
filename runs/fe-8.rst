.. ==========================================================================
.. fe-8.rst: partition routed at commit d6d6b33
.. ==========================================================================

=============================================
Run fe-8: partition routed at commit d6d6b33
=============================================

Run fe-8 took the partition of commit d6d6b33, whose accumulator, band
and walker carry the RTL's first timing changes, through the whole flow
at eight threads. The reports read::

    [INFO FLW-0050] wns_ps        -4.4
    Total          2785654        541550           19.44%             0 /  0 /  0
    [INFO DRT-0267] cpu time = 04:46:52, elapsed time = 00:44:57, memory = 17662.12 (MB), peak = 20552.93 (MB)
    [INFO FLW-0070] Detailed routing left 0 violations.
    [INFO FLW-0051] into_sram       -25.1  u_accumulator.open_address[0]_reg/QN -> u_accumulator.g_bank[2].u_sram.u_macro/wd_in[69]

The sign-off command's timing and layout groups were run on the result.
Placement, grid and corners passed. Slack missed by 25.1 ps of setup (13
endpoints) and 4.8 ps of hold (2), close to the flow's own figures. Three
faults of the flow showed that the flow's reports had not:

* ``scan_en`` drove 7,865 pins unbuffered (slew 378 ns), because its case
  analysis hid the net from repair.
* ``scan_out[0]`` to ``scan_out[3]`` had lost their port buffers to setup
  repair, which removes buffers that it finds useless.
* Each SRAM clock buffer had the name of the net that it drives, which the
  final netlist cannot hold, so the power and drop checks could not read
  it and the parasitics check missed those nets.

The flow now lifts the case analysis of ``scan_en`` while it buffers the
nets at global placement, keeps buffers in setup repair
(``-skip_buffer_removal``) and names the SRAM clock buffers apart from
their nets. It also legalizes before the repair at placement, which the
top needed (its port buffers were repaired where global placement left
them, over the channel, and then moved up to 170 um).

The following table follows the partition through the stages.

=========================== ========== ========== ========== ==========
Item                        placed     tree       global     routed
=========================== ========== ========== ========== ==========
Setup WNS at SS (ps)        -30.2      -1.8       -4.4       -25.1
Setup TNS at SS (ns)        -1.53      -0.01      -0.01      -0.08
Hold (ps)                   -14.0      -40.4      0.0        -4.8
Overflow                    not run    not run    0          0
DRC markers                 not run    not run    not run    0
Cells                       45,023     52,196     52,850     52,850
SLVT share (%)              0.0        0.5        0.9        0.9
=========================== ========== ========== ========== ==========

Not checked: the sign-off decks (DRC and LVS) and IR drop.
