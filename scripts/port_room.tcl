# ============================================================================
# port_room.tcl: each partition pin's room at SS, against the top's use
# ============================================================================
#
# A report, not a check. The partition alone (its final netlist and SPEF,
# the given SDC files read in order, clocks propagated) is timed at SS, and
# for each port the worst setup path from an input or to an output gives
# its room: the port's budget in the SDC plus that path's slack, the
# largest budget at which the partition would still meet setup there. The
# flat timing check's table of the top's use of each pin
# (budgets_pins_ss.txt) is then read, and each port's largest use over
# the four instances is set beside its room. Pins whose use exceeds their
# room are the ones that no budget can serve without a change in the
# partition or the top.
#
#   ROOM_LIBS="..." ROOM_NETLIST=fold_engine.v ROOM_SPEF=fold_engine.spef \
#   ROOM_SDC="constraints/fold_engine.func.sdc" ROOM_USE=budgets_pins_ss.txt \
#   ROOM_OUT=room_ss.txt sta -no_init -exit scripts/port_room.tcl
#
# It stops with an error when a file is missing, the design does not link,
# a line of the use table does not parse, or a port of the table has no
# timed path in the partition.

proc fail {message} {
    puts "PORT ROOM FAIL: $message"
    exit 1
}

suppress_msg 1111 1212
foreach lib $::env(ROOM_LIBS) {
    if {[catch {read_liberty $lib} message]} {
        fail "cannot read $lib: $message"
    }
}
foreach path [list $::env(ROOM_NETLIST) $::env(ROOM_SPEF) $::env(ROOM_USE) {*}$::env(ROOM_SDC)] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}
read_verilog $::env(ROOM_NETLIST)
if {[catch {link_design -no_black_boxes fold_engine} message]} {
    fail "fold_engine does not link: $message"
}
if {[catch {read_spef $::env(ROOM_SPEF)} message]} {
    fail "cannot read $::env(ROOM_SPEF): $message"
}
set clock_tree_built 1
foreach path $::env(ROOM_SDC) {
    read_sdc $path
}
set_propagated_clock [all_clocks]

# The use table: port, direction, SDC budget, use, instance pin
set channel [open $::env(ROOM_USE)]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {![string match "port *" [lindex $lines 0]]} {
    fail "$::env(ROOM_USE) has no header"
}
set use {}
foreach line [lrange $lines 1 end] {
    if {![regexp {^(\S+)\s+(input|output)\s+(\d+)\s+(-?\d+\.\d)\s+(\S+)$} $line -> port direction budget used pin]} {
        fail "line of $::env(ROOM_USE) does not parse: '$line'"
    }
    set key [list $port $direction]
    if {![dict exists $use $key] || $used > [lindex [dict get $use $key] 1]} {
        dict set use $key [list $budget $used $pin]
    }
}

set out [open $::env(ROOM_OUT) w]
puts $out [format "%-22s %-6s %8s %8s %8s %8s  %s" port dir "sdc ps" "slack ps" "room ps" "used ps" "instance pin"]
set short 0
foreach key [lsort [dict keys $use]] {
    lassign $key port direction
    lassign [dict get $use $key] budget used pin
    set paths [expr {$direction eq "input"
        ? [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
        : [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]}]
    if {![llength $paths]} {
        fail "port $port has no timed path in the partition"
    }
    set slack [get_property [lindex $paths 0] slack]
    set room [expr {$budget + $slack}]
    set mark [expr {$used > $room ? "short" : ""}]
    if {$used > $room} {
        incr short
    }
    puts $out [format "%-22s %-6s %8d %8.1f %8.1f %8.1f  %s %s" $port $direction $budget $slack $room $used $pin $mark]
}
close $out
puts "PORT ROOM: [dict size $use] ports, $short with more use on the top than room in the partition"
