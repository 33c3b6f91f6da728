# ============================================================================
# global_place.tcl: global placement, scan stitching and repair
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

load_stage 3_pdn
read_constraints $func_sdc
apply_dont_use
set_parasitics

repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

set chain_report {}
foreach {clock chains} $scan_chains {
    dict for {chain length} [stitch_chains $clock $chains $scan_row_height $scan_kept] {
        if {$length > $scan_chain_max} {
            utl::error FLW 40 "Scan chain $chain holds $length registers."
        }
        lappend chain_report $clock $chain $length
    }
}
set file [open $stage_dir/scan_chains.txt w]
foreach {clock chain length} $chain_report {
    puts $file [format "%-6s %-4s %6d" $clock $chain $length]
}
close $file

foreach {area pattern} $packed_groups {
    pack_group $area [gated_registers $pattern]
}
foreach {area pattern} $packed_registers {
    pack_group $area [named_registers $pattern]
}

# ============================================================================
# Repair
# ============================================================================

if {[info exists repeater_channels]} {
    foreach channel $repeater_channels {
        open_repeater_channel $channel
    }
}

# The scan enable is held by case analysis, which hides its slew from
# repair, so the case is lifted while the nets are buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

place_spares $accumulator_srams $spare_cells

# ============================================================================
# Checks
# ============================================================================

check_constrained
check_macros
check_supplies

save_stage 4_gplace
