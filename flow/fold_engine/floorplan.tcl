# ============================================================================
# floorplan.tcl: fold engine outline, SRAMs and pins
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Outline
# ============================================================================

lassign [netlist_area] cell_area macro_area
set side $core_side
set die  [expr {$side + 2 * $core_margin}]
set west $core_margin
set east [expr {$core_margin + $side}]
set north $east
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die $die] \
    -core_area [list $west $west $east $north]
source $kit/openRoad/make_tracks.tcl
utl::info FLW 20 [format "Cells %.1f um2, SRAMs %.1f um2, core side %.2f um, %.1f%% utilization" \
    $cell_area $macro_area $side [expr {100 * ($cell_area + $macro_area) / ($side * $side)}]]

# ============================================================================
# SRAMs
# ============================================================================

# North row, west to east: traceback pair around the band column, then
# the two accumulator pairs, each facing its own channel.
set traceback   [find_macros $traceback_srams]
set accumulator [find_macros $accumulator_srams]
lassign [macro_size [lindex $traceback 0]] width height
set gap [snap_down [expr {($side - 6 * $width) / 3}] 0.054]
if {$gap < $sram_gap_min + 2 * $sram_halo} {
    utl::error FLW 21 "SRAM channels of $gap um are too narrow"
}
set row_bottom [expr {$north - $height}]

set x $west
place_sram [lindex $traceback 0] $x $row_bottom MY
set x [expr {$x + $width + $gap}]
place_sram [lindex $traceback 1] $x $row_bottom R0
set x [expr {$x + $width}]
place_sram [lindex $accumulator 0] $x $row_bottom MY
set x [expr {$x + $width + $gap}]
place_sram [lindex $accumulator 1] $x $row_bottom R0
set x [expr {$x + $width}]
place_sram [lindex $accumulator 2] $x $row_bottom MY
place_sram [lindex $accumulator 3] [expr {$east - $width}] $row_bottom R0

# The template hangs under the west traceback SRAM. The pass buffer stands
# on the south edge across a tap-wide gap, both pin edges facing the
# adapter matcher between them.
set template [find_macros $template_sram]
lassign [macro_size $template] template_width template_height
set traceback_bottom [microns [[[lindex $traceback 0] getBBox] yMin]]
place_sram $template $west [expr {$traceback_bottom - $template_height - 0.048}] MY $traceback_bottom

set pass_buffer [find_macros $pass_buffer_sram]
set x [expr {$west + $template_width + $sram_gap_min + 2 * $sram_halo}]
place_sram $pass_buffer [snap_up $x 0.054] $west R0

set srams [concat $traceback $accumulator $template $pass_buffer]
reserve_hold_room $srams $hold_room $hold_room_density

# ============================================================================
# Pins
# ============================================================================

# All pins on the south edge, which faces the spine in every orientation,
# and the clock at the south-east corner, which faces the die centre.
set groups [list \
    0.00 0.20 [concat beat_valid beat_ready [bus beat_data 64]] \
    0.20 0.50 [concat [bus cfg_adapter 96] [bus cfg_adapter_len 6] [bus cfg_adapter_limit 4] [bus cfg_spare 16]] \
    0.50 0.60 [concat rst_n scan_en [bus scan_in 4] evt_busy [bus evt_calls 2] evt_pass evt_well [bus scan_out 4]] \
    0.60 0.96 [concat rec_valid rec_ready rec_last [bus rec_data 128]]]
foreach {start end pins} $groups {
    place_pin_edge $pins south [expr {$west + $start * $side}] [expr {$west + $end * $side}] $pin_layer
}
place_pin_edge clk south [expr {$east - 1.5}] [expr {$east - 0.5}] $pin_layer
