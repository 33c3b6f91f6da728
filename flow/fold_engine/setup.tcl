# ============================================================================
# setup.tcl: fold engine settings by flow stage
# ============================================================================

# ============================================================================
# Synthesis
# ============================================================================

set clock_period        909
set synth_parameters    {}
set synth_blackboxes    {}
set synth_macros        {fakeram_256x128 fakeram7_256x34 fakeram7_128x64}

# ============================================================================
# Constraints
# ============================================================================

set func_sdc            constraints/fold_engine.func.sdc

# ============================================================================
# Floorplan
# ============================================================================

set utilization         0.54
# Frozen with the RTL: 6,920.0 um2 of cells (scan flops swapped) and
# 9,163.1 um2 of SRAMs at 54%, snapped up to the grid step (53.9%). A
# later netlist of other area keeps this side, so that the top's
# floorplan stays valid.
set core_side           172.80
set core_margin         1.08
set grid_step           0.54
set sram_gap_min        14.0
set sram_halo           0.54
set hold_room           5.4
set hold_room_density   0.40
set pin_layer           M5

# SRAM roles by instance name
set traceback_srams     {*traceback*}
set accumulator_srams   {*accumulator*}
set template_sram       {*template*}
set pass_buffer_sram    {*pass_buffer*}
set packed_groups       {}
set packed_registers    {}

# ============================================================================
# Power grid
# ============================================================================

set supply_pin_layer    M6

# ============================================================================
# Scan
# ============================================================================

set scan_chains {
    clk {0 scan_in[0] scan_out[0]
         1 scan_in[1] scan_out[1]
         2 scan_in[2] scan_out[2]
         3 scan_in[3] scan_out[3]}
}
# About 2,000 registers a chain: the beat queue's port stage brought the
# four chains to 2,005 and 2,006.
set scan_chain_max      2050
set scan_row_height     10.0
set scan_kept           {}

# ============================================================================
# Placement
# ============================================================================

set signal_layers       M2-M6
set clock_layers        M4-M6
set place_density       0.60
set setup_margin        0
set max_utilization     75
set spare_cells         {NAND2x1_ASAP7_75t_L 6 NOR2x1_ASAP7_75t_L 6 INVx2_ASAP7_75t_L 4 AOI21x1_ASAP7_75t_L 4
                         OAI21x1_ASAP7_75t_L 4 XNOR2x1_ASAP7_75t_L 4 AND2x2_ASAP7_75t_L 2}
