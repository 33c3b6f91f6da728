# ============================================================================
# setup.tcl: read folder top level settings by flow stage
# ============================================================================

# ============================================================================
# Synthesis
# ============================================================================

set clock_period        909
set synth_parameters    {}
set synth_blackboxes    {fold_engine}
# The partition's SRAMs are read too, because its RTL is elaborated
# before it is kept as a black box.
set synth_macros        {fakeram7_256x256 fakeram_256x128 fakeram7_256x34 fakeram7_128x64}

# ============================================================================
# Constraints
# ============================================================================

set func_sdc            constraints/ccs_top.func.sdc

# ============================================================================
# Floorplan
# ============================================================================

set core_margin         2.16
set grid_step           0.54
set channel_width       10.8
# The north pins keep clear of the partitions' halos over the channel.
set channel_pin_margin  0.6
set spine_height_min    40.0
set spine_density       0.45
set east_column_min     50.0
# The grid's halo around the partitions stays inside the first row beside
# them, so that the spine's outer rails meet the M5 straps.
set partition_halo      0.27
set sram_gap_min        14.0
set sram_halo           0.54
set hold_room           5.4
set hold_room_density   0.40
set station_reach       20.0
set station_two_at      0.60

set partitions          {u_eng0 R0 u_eng1 MY u_eng2 MX u_eng3 R180}
set packer_srams        {*u_bank*}
# Trace station 2 by the name of its clock gate
set packed_groups       {station_two u_station2.*}
# Trace station 1, which has no clock gate, by its registers' names, and
# the partition chain stages at the foot of the channel that brings the
# scan pins
set packed_registers    {station_one {u_station1.*} scan_stages {scan_*_stage* scan_out*_reg}}

# ============================================================================
# Power grid
# ============================================================================

set supply_pin_layer    M9
# The channel's rows (9.72 um between the partitions' halos) get taps too.
set tap_row_min_width   5.0

# ============================================================================
# Scan
# ============================================================================

set scan_chains {
    clk  {16 scan_in[16] scan_out[16]
          17 scan_in[17] scan_out[17]}
    aclk {18 scan_in[18] scan_out[18]}
}
set scan_chain_max      2000
set scan_row_height     10.0

# The stages of the partitions' chains 0 to 15 at the partition boundary
# belong to those chains, which run port, stage, partition, stage, port.
# They stay plain flops and off the top's own chains. Synthesis names the
# output stages after the scan_out ports that they drive.
set scan_kept           {scan_*_stage* scan_out*_reg}

# ============================================================================
# Placement
# ============================================================================

set signal_layers       M2-M7
set clock_layers        M4-M7
set place_density       0.55
# Opened to repeaters and port buffers after global placement
set repeater_channels   {channel_north channel_south}
set setup_margin        0
# Of the core, with the partitions and SRAMs that fill most of it
set max_utilization     92
set accumulator_srams   {}
set spare_cells         {}
