# ============================================================================
# fold_engine.resize: frozen partition cells given a faster master by the
# late change's round
# ============================================================================

# One line a cell: instance name and new master. Each new master is the
# SLVT flavour of the cell's own master, with the same footprint, so the
# cell keeps its place. The names belong to run fe-36.
#
# The late change's patch of the front control adds two loads each to
# u_front.u_control.next_start[4]_reg/QN and to the inverter after it,
# _48520_, which lie on the frozen path from that register to
# u_front.u_pass_buffer.u_row.request_reg. The round cannot repair that
# path, since every cell on it is frozen and held: on run eco-13 setup
# repair made no move there (-1.1 ps after the patch) and the path came
# out at -0.46 ps at SS (INVx1 at 50.3 ps into 6 loads, NAND2x1 at
# 24.1 ps). The two gates take SLVT.
_48520_ INVx1_ASAP7_75t_SL
_48521_ NAND2x1_ASAP7_75t_SL
