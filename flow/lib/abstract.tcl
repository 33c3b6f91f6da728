# ============================================================================
# abstract.tcl: LEF and one-corner Liberty of a placed block
# ============================================================================

source flow/lib/kit.tcl

load_stage 5_place
set corner $::env(CORNERS)
set view_dir $stage_dir/placed
file mkdir $view_dir

# write_timing_model would count the ports' driving cell into every arc,
# so the view is written from the constraints without it.
set channel [open $func_sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $channel] ""]
close $channel
set view_sdc $view_dir/abstract_$corner.sdc
set channel [open $view_sdc w]
puts $channel $text
close $channel
read_constraints $view_sdc
set_parasitics
estimate_parasitics -placement

set view $view_dir/${block_name}_$corner.lib
write_timing_model -library_name ${block_name}_$corner $view

# The view's setup and hold values of the inputs are timed again with the
# derates (flow/lib/view_arcs.tcl).
set data_inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend data_inputs $port
    }
}
source flow/lib/view_arcs.tcl
derate_view_arcs $view $data_inputs

# Before its clock tree exists the block's clock pin drives every register
# directly, and the view would carry that net's delay (near 3 ns) as
# insertion delay and its load as pin capacitance. Both are cleared, so
# that the top is timed with ideal clocks into the block as well.
set channel [open $view]
set text [read $channel]
close $channel
set start [string first {pin("clk")} $text]
set end [string first {pin(} $text [expr {$start + 5}]]
set clock_pin [string range $text $start [expr {$end - 1}]]
regsub -all {values\("[-0-9.]+"\)} $clock_pin {values("0.00000")} clock_pin
regsub {capacitance : [0-9.]+;} $clock_pin {capacitance : 1.0000;} clock_pin
set channel [open $view w]
puts -nonewline $channel [string replace $text $start [expr {$end - 1}] $clock_pin]
close $channel
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$block_name.lef
}
