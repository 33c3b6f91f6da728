# ============================================================================
# eco.tcl: ccs_top change round on the final database
# ============================================================================

# Slew and capacitance on the extracted wires first. Run top-26 left 61
# pins over the slew limit at SS after repair on the global routes (worst
# at an output port buffer's input, 566 ps). The scan enable's case is
# lifted, as at global routing, so that its nets are repaired too.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Repair of the last setup and hold misses on extracted parasitics.
use_slvt 1
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -max_utilization $max_utilization
use_slvt 0
use_delay_cells 1
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
use_delay_cells 0
