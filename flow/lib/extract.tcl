# ============================================================================
# extract.tcl: parasitics of the routed database
# ============================================================================

source flow/lib/kit.tcl

# The database is not saved again, because extraction drops the router's
# patches.
load_stage 8_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $stage_dir/8_route.spef
