# ============================================================================
# clock_tree.tcl: clock tree, SRAM clock pins and timing repair
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/report.tcl
source flow/lib/clocking.tcl
source flow/lib/scan.tcl

load_stage 5_place
read_constraints $func_sdc
apply_dont_use
set_parasitics

# ============================================================================
# Tree
# ============================================================================

source flow/$block_name/clock.tcl

# ============================================================================
# Repair with propagated clocks
# ============================================================================

# The constraints are read again, so that the port budgets count from the
# mean arrival of the built tree. The register that stands for the mean is
# chosen when they are read, so the wires are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clocking $stage_dir/6_cts.clock
report_tns
report_wns

use_slvt 1
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -max_utilization $max_utilization
use_slvt 0
use_delay_cells 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    -max_utilization $max_utilization
use_delay_cells 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 6_cts
foreach line [report_path_classes $stage_dir/6_cts.paths] {
    utl::info FLW 51 $line
}

save_stage 6_cts
