# ============================================================================
# views.tcl: LEF and one-corner Liberty of a routed block
# ============================================================================

source flow/lib/kit.tcl

load_stage 9_final
set corner $::env(CORNERS)

# write_timing_model would count the ports' driving cell into every arc,
# so the view is written from the constraints without it. Only one corner
# is loaded, because with several the fast view takes the slow corner's
# clock-to-output.
set channel [open $func_sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $channel] ""]
close $channel
set view_sdc $stage_dir/views_$corner.sdc
set channel [open $view_sdc w]
puts $channel $text
close $channel

set ::clock_tree_built 1
read_spef $stage_dir/9_final.spef
read_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef $stage_dir/9_final.spef

write_timing_model -library_name ${block_name}_$corner $stage_dir/${block_name}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$block_name.lef
}
