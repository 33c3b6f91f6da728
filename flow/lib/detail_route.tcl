# ============================================================================
# detail_route.tcl: detailed routing on the global routing guides
# ============================================================================

source flow/lib/kit.tcl

load_stage 7_groute

set_routing_layers -signal $signal_layers -clock $clock_layers
set report $stage_dir/8_route.drc
detailed_route -output_drc $report -output_maze $stage_dir/8_route.maze -verbose 1

# The router's own violation count, one entry per marker in its report.
set channel [open $report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set channel [open $stage_dir/8_route.figures w]
puts $channel [format "%-13s %s" drc $markers]
close $channel
utl::info FLW 70 "Detailed routing left $markers violations."

save_stage 8_route
