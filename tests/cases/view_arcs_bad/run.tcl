# ============================================================================
# run.tcl: bad input of the view check in flow/lib/view_arcs.tcl
# ============================================================================
#
# Writes the slow view of the routed partition as flow/lib/views.tcl does,
# then raises the written setup value of rec_ready for a rising input by
# 1 ps before derate_view_arcs reads it. The check must stop on that pin
# with FLW-0102 (the view's value is not the nominal one timed again).
# Run by make view-arcs-bad from a folder that links 9_final.odb and
# 9_final.spef of the partition.

source flow/lib/kit.tcl
load_stage 9_final
set corner $::env(CORNERS)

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

set data_inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend data_inputs $port
    }
}
set_input_transition -max 160 $data_inputs
set_input_transition -min 0 $data_inputs
set lib $stage_dir/${block_name}_$corner.lib
write_timing_model -library_name ${block_name}_$corner $lib

# The fault: rec_ready's setup value for a rising input, 1 ps higher
set channel [open $lib]
set text [read $channel]
close $channel
set start [string first {pin("rec_ready")} $text]
set setup [string first {timing_type : setup_rising;} $text $start]
if {$start < 0 || $setup < 0 || ![regexp -start $setup -indices {values\("([-0-9.]+)"\)} $text -> where]} {
    puts "VIEW ARCS BAD: FAIL, rec_ready's setup value not found in $lib"
    exit 1
}
set old [string range $text {*}$where]
set text [string replace $text {*}$where [format %.5f [expr {$old + 1.0}]]]
set channel [open $lib w]
puts -nonewline $channel $text
close $channel

source flow/lib/view_arcs.tcl
utl::teeStringBegin
set failed [catch {derate_view_arcs $lib $data_inputs} message]
set messages [utl::teeStringEnd]
if {!$failed} {
    puts "VIEW ARCS BAD: FAIL, the check passed a view with rec_ready's setup value raised by 1 ps"
    exit 1
}
if {$message ne "FLW-0102" || ![regexp -line {^\[ERROR FLW-0102\] rec_ready: the view's setup values .*$} $messages line]} {
    puts "VIEW ARCS BAD: FAIL, the check stopped for another reason: $message"
    exit 1
}
puts "VIEW ARCS BAD: pass, the check stopped: $line"
