# ============================================================================
# floorplan.tcl: netlist to floorplan with scan flops
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/scan.tcl

read_verilog $stage_dir/1_synth.v
link_design $block_name
read_constraints $func_sdc
apply_dont_use

# Synthesis buffers go, so that placement sizes the nets itself.
remove_buffers
swap_scan_flops $scan_kept

source flow/$block_name/floorplan.tcl

save_stage 2_floorplan
