# ============================================================================
# abstract.tcl: LEF and one-corner Liberty of a placed block
# ============================================================================

source flow/lib/kit.tcl

load_stage 5_place
set corner $::env(CORNERS)

# write_timing_model would count the ports' driving cell into every arc,
# so the view is written from the constraints without it.
set channel [open $func_sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $channel] ""]
close $channel
set view_sdc $stage_dir/abstract_$corner.sdc
set channel [open $view_sdc w]
puts $channel $text
close $channel
read_constraints $view_sdc
set_parasitics
estimate_parasitics -placement

write_timing_model -library_name ${block_name}_$corner $stage_dir/${block_name}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$block_name.lef
}
