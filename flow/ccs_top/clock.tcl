# ============================================================================
# clock.tcl: top clock tree and balancing
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of the registers that they exchange data with, so their clock
# pins leave the net until the register tree exists.
set sram_clocks [detach_sram_clocks]
swap_clock_gates $clock_gate_cell

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets

hang_sram_clocks $sram_clocks clk ss $clock_buffer
foreach {clock chains} $scan_chains {
    restitch_by_leaf $chains $scan_row_height
}

# Hardened blocks are balanced to the top's registers, and clocks that
# meet at synchronous crossings to each other.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_blocks clk ss $clock_buffer
foreach {clock reference} $balanced_clocks {
    balance_clock $clock $reference ss $delay_cell
}
detailed_placement
