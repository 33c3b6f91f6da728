# ============================================================================
# floorplan.tcl: read folder top outline, partitions, SRAMs and pins
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Outline
# ============================================================================

# Two rows of partitions around a horizontal spine, and an east column
# for the packer SRAMs. The spine holds the top's own cells.
set engine [$block findInst [lindex $partitions 0]]
set side [microns [[$engine getMaster] getWidth]]
set packer [find_macros $packer_srams]
lassign [macro_size [lindex $packer 0]] sram_width sram_height
lassign [netlist_area] cell_area macro_area

set column [snap_up [expr {max($east_column_min, $sram_width + $sram_gap_min + 2 * $sram_halo)}] $grid_step]
set core_width [expr {2 * $side + $channel_width + $column}]
set spine [snap_up [expr {max($spine_height_min, $cell_area / ($spine_density * ($core_width - $column)))}] $grid_step]
set core_height [expr {2 * $side + $spine}]

set west  $core_margin
set south $core_margin
set east  [expr {$west + $core_width}]
set north [expr {$south + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$east + $core_margin}] [expr {$north + $core_margin}]] \
    -core_area [list $west $south $east $north]
source $kit/openRoad/make_tracks.tcl
utl::info FLW 23 [format "Partition %.2f um, spine %.2f um, east column %.2f um, die %.2f x %.2f um" \
    $side $spine $column [expr {$east + $core_margin}] [expr {$north + $core_margin}]]

# ============================================================================
# Partitions
# ============================================================================

# Every partition's pin edge faces the spine, and its clock corner the
# die centre.
set spine_bottom [expr {$south + $side}]
set spine_top    [expr {$spine_bottom + $spine}]
set east_row     [expr {$west + $side + $channel_width}]
set corners [list $west $spine_top $east_row $spine_top $west $south $east_row $south]
foreach {name orientation} $partitions {x y} $corners {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# The channels between the partitions take repeaters and port buffers
# only. They are closed during global placement and opened before repair.
set channel_east [expr {$west + $side + $channel_width}]
foreach {name bottom top} [list channel_south $south $spine_bottom channel_north $spine_top $north] {
    set box [list [expr {$west + $side}] $bottom $channel_east $top]
    create_blockage -region $box
    mark_area $name $box
}

# ============================================================================
# Packer SRAMs
# ============================================================================

# Flush with the east edge, pins facing the packer, control pins towards
# the spine.
place_sram [lindex $packer 0] [expr {$east - $sram_width}] [expr {$north - $sram_height}] MX
place_sram [lindex $packer 1] [expr {$east - $sram_width}] $south R0
reserve_hold_room $packer $hold_room $hold_room_density

# ============================================================================
# Trace stations
# ============================================================================

# The partitions' chain stages sit in the spine below the channel, which
# brings the scan pins down from the north edge.
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
mark_area scan_stages [list [expr {$west + $side - 6}] [expr {$spine_middle - 6}] \
    [expr {$channel_east + 6}] [expr {$spine_middle + 6}]]

set station_two_x [expr {$station_two_at * ($east + $core_margin)}]
mark_area station_one [list [expr {$west + 1.08}] $spine_bottom [expr {$west + $station_reach}] $spine_top]
mark_area station_two [list [expr {$station_two_x - $station_reach / 2}] $spine_bottom \
    [expr {$station_two_x + $station_reach / 2}] $spine_top]

# ============================================================================
# Pins
# ============================================================================

# West and east pins stay within the spine, the only horizontal route
# across the die. Stream pins spread over the east column, where only M1
# to M4 are blocked.
set west_pins [concat trc_in_valid [bus trc_in_data 256] in_valid in_ready [bus in_data 64]]
place_pin_edge $west_pins west $spine_bottom $spine_top {M4 M6}

set middle [expr {($spine_bottom + $spine_top) / 2}]
set stream_high [concat [bus m_axis_tdata 256] [bus m_axis_tkeep 32]]
set stream_low  [lrange $stream_high 144 end]
set stream_high [lrange $stream_high 0 143]
place_pin_edge $stream_high east [expr {$spine_top}] [expr {$spine_top + 60}] M6
place_pin_edge [concat trc_out_valid [bus trc_out_data 256]] east $spine_bottom $spine_top {M4 M6}
place_pin_edge [concat $stream_low m_axis_tvalid m_axis_tready m_axis_tlast] east \
    [expr {$spine_bottom - 60}] $spine_bottom M6

# Every north pin stands over the channel's north end, alternating between
# M5 and M7, so that every north wire runs down the channel to the spine.
# clk at the channel's centre and aclk beside it fall on M5, clear of the
# grid's M7 straps, and their wires match.
set control [concat s_axil_aresetn s_axil_awvalid s_axil_awready [bus s_axil_awaddr 12] \
    s_axil_wvalid s_axil_wready [bus s_axil_wdata 32] [bus s_axil_wstrb 4] s_axil_bvalid s_axil_bready \
    [bus s_axil_bresp 2] s_axil_arvalid s_axil_arready [bus s_axil_araddr 12] s_axil_rvalid s_axil_rready \
    [bus s_axil_rdata 32] [bus s_axil_rresp 2]]
set scan [concat scan_en [bus scan_in 19] [bus scan_out 19]]
set north_pins [concat [lrange $control 0 71] aclk rst_n clk [lrange $control 72 end] $scan]
place_pin_edge $north_pins north [expr {$west + $side + $channel_pin_margin}] \
    [expr {$channel_east - $channel_pin_margin}] {M5 M7}
