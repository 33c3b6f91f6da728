# ============================================================================
# final.tcl: fill, final database, netlist, parasitics and timing
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/report.tcl
source flow/lib/clocking.tcl

# The partition's final stage reads the database of its ECO round.
load_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "8_route"}]

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $fill_cells
check_placement -verbose
connect_supplies

# The database and the DEF are written ahead of extraction, which drops
# the router's patches from the database.
save_stage 9_final
write_def $stage_dir/9_final.def
set physical {}
foreach master [concat $fill_cells TAPCELL_ASAP7_75t_L] {
    lappend physical $master
}
write_verilog -remove_cells $physical $stage_dir/9_final.v

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $stage_dir/9_final.spef

# ============================================================================
# Timing
# ============================================================================

# The parasitics come first, since the register that stands for the mean
# arrival is chosen when the constraints are read, and again after them,
# since a load that the constraints set is timed wrongly until then.
set ::clock_tree_built 1
foreach corner $corners {
    read_spef -corner $corner $stage_dir/9_final.spef
}
read_constraints $func_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $stage_dir/9_final.spef
}
report_clocking $stage_dir/9_final.clock
report_stage 9_final
foreach line [report_path_classes $stage_dir/9_final.paths] {
    utl::info FLW 51 $line
}
report_tns
report_wns
