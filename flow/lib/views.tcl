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

# Setup is characterized at the slew limit that the view sets below, and
# hold at an ideal edge, so that the level above reads the worst of each
# for any edge the limit allows.
set input_slew_limit 160
set data_inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend data_inputs $port
    }
}
set_input_transition -max $input_slew_limit $data_inputs
set_input_transition -min 0 $data_inputs
write_timing_model -library_name ${block_name}_$corner $stage_dir/${block_name}_$corner.lib

# The view's setup and hold values of the inputs are timed again with the
# derates (flow/lib/view_arcs.tcl).
source flow/lib/view_arcs.tcl
set lib $stage_dir/${block_name}_$corner.lib
derate_view_arcs $lib $data_inputs

# The view gives each input one setup and hold value for an ideal edge and
# sets no slew limit, so a level built on it would neither see what a slow
# edge costs inside nor repair it: on run top-37 at SS, 425 of the
# partitions' 784 inputs stood over 150 ps and 15 over the 320 ps limit of
# the first cell inside, and 183 ps at u_eng1/beat_data[59] cost the first
# buffer inside 62.9 ps more than the view. Every data input of the view
# therefore carries a limit of 160 ps, half the cells' own, which the level
# above repairs to like any other pin limit and which keeps that cost near
# 55 ps (0.34 ps a ps of slew). Clock inputs keep none, as the clock tree
# has its own limit.
set channel [open $lib]
set text [read $channel]
close $channel
set limited [regsub -all {(pin\("[^"]+"\) \{\n(\s+)direction : input;)(?!\n\s+clock : true;)} $text \
    "\\1\n\\2max_transition : $input_slew_limit;" text]
if {$limited == 0} {
    utl::error FLW 97 "$lib: no data input found for the slew limit."
}
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
utl::info FLW 98 "$lib: slew limit of $input_slew_limit ps on $limited data inputs."
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$block_name.lef
}
