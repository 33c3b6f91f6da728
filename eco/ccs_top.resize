# ============================================================================
# ccs_top.resize: frozen top cells resized by the late change's round
# ============================================================================

# One line a cell: instance name and new master. Each new master fits the
# free sites to the right of its cell in run top-43, so the cell keeps its
# place. The names belong to top-43, and the flow reads this file up to
# commit c37edf8 (run eco-10). Up to run eco-7 the list named the two BUFx2 spine repeaters of
# u_dispatcher.beat_data[59] (wire15823, wire15822 of run top-37), which
# the top now repairs itself (partition views with a 160 ps slew limit).
#
# Run eco-9 left the register file's read data at -4.9 ps of setup at SS:
# the late change puts one AO21 ahead of each upper read data register,
# on paths from s_axil_araddr through the address decode and the read
# multiplexer, whose tails carry the frozen top's hold buffers for the
# counters' crossing into aclk. These five decode cells drove their loads
# slowly (place8674, BUFx2: 124 ps at 22 loads; _15577_, OR3x1: 84 ps at
# 12; place9679, BUFx3: 88 ps at 22; _15545_, OR3x1: 100 ps at 10;
# place10739, BUFx2: 90 ps into a long wire). With them resized on eco-9's
# database and parasitics, every read data register kept 30 ps or more of
# setup at SS and 12 ps or more of hold at FF.
place8674   BUFx4f_ASAP7_75t_R
place10739  BUFx4_ASAP7_75t_R
_15577_     OR3x2_ASAP7_75t_L
place9679   BUFx4f_ASAP7_75t_R
_15545_     OR3x2_ASAP7_75t_L
