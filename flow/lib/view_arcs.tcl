# ============================================================================
# view_arcs.tcl: derated setup and hold values of a block's timing view
# ============================================================================

# write_timing_model times the view without the SDC's derates: on run
# fe-36 at SS its setup value at rec_ready was 202.1 ps, the nominal data
# path less the nominal capture clock, where sign-off and the flat run
# take the data path 5% late and the capture clock 5% early (243.2 ps
# at the same input slew). A top timed on such a view reads its paths
# into the partition too well: the top on fe-36's views read +14.5 ps
# from u_packer.rec_ready[2]_reg where the flat run read -12.9 ps. Hold
# values lack the derates the other way round. The clock-to-output
# tables need no such change, as the level above derates the view's
# delays like any cell's.
#
# Each input's setup and hold values are therefore timed again here with
# the derates, from an ideal edge at the pin (input delay 0 against its
# clock, no uncertainty): setup is the capture edge less the slack of the
# worst path from the pin, hold the negated slack of the earliest, for a
# rising and a falling input each. The same is first done with the
# derates removed, and each of those must equal the value that
# write_timing_model wrote, to 0.01 ps; otherwise the step stops. The
# derated values then replace the written ones.
proc input_clock {port} {
    set paths [find_timing_paths -path_delay max -from $port -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    set clock [get_property [lindex $paths 0] startpoint_clock]
    return [expr {$clock eq "" ? "" : [get_name $clock]}]
}

proc constraint_arcs {ports} {
    set arcs {}
    foreach port $ports {
        set name [get_full_name $port]
        set values {}
        foreach {check transition} {max rise max fall min rise min fall} {
            set paths [find_timing_paths -path_delay $check -${transition}_from $port \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                lappend values {}
                continue
            }
            set path [lindex $paths 0]
            if {[get_ports -quiet [get_full_name [get_property $path endpoint]]] ne ""} {
                utl::error FLW 100 "$name: the worst path from the input ends on a port; the view's\
                    values of such a path are not timed again here."
            }
            set slack [get_property $path slack]
            if {$check eq "max"} {
                set launch [get_property [get_property $path startpoint_clock] period]
                set capture [get_property [get_property $path endpoint_clock] period]
                lappend values [expr {min($launch, $capture) - $slack}]
            } else {
                lappend values [expr {-$slack}]
            }
        }
        dict set arcs $name $values
    }
    return $arcs
}

# The view in file lib, written for the given data inputs, is rewritten
# with the derated values. The session's constraints are changed on the
# way (input delays, uncertainty, derates), so this comes last in it.
proc derate_view_arcs {lib data_inputs} {
    set timed_inputs {}
    foreach port $data_inputs {
        set clock [input_clock $port]
        if {$clock ne ""} {
            lappend timed_inputs $port
            set_input_delay 0 -clock [get_clocks $clock] $port
        }
    }
    foreach clock [all_clocks] {
        set_clock_uncertainty -setup 0 $clock
        set_clock_uncertainty -hold 0 $clock
    }
    set derated [constraint_arcs $timed_inputs]
    unset_timing_derate
    set nominal [constraint_arcs $timed_inputs]

    set channel [open $lib]
    set text [read $channel]
    close $channel
    set starts [regexp -all -indices -inline {pin\("([^"]+)"\) \{\n\s+direction : input;} $text]
    set pieces {}
    set position 0
    set patched 0
    set worst_change 0.0
    foreach {match group} $starts {
        set begin [lindex $match 0]
        lappend pieces [string range $text $position [expr {$begin - 1}]]
        set position $begin
    }
    lappend pieces [string range $text $position end]
    set text [lindex $pieces 0]
    foreach segment [lrange $pieces 1 end] {
        regexp {^pin\("([^"]+)"\)} $segment -> name
        set groups [regexp -all {timing_type : (setup|hold)_rising;} $segment]
        if {![dict exists $nominal $name]} {
            if {$groups} {
                utl::error FLW 101 "$name has setup or hold values in the view but no timed path from it."
            }
            append text $segment
            continue
        }
        if {$groups != 2} {
            utl::error FLW 101 "$name has $groups setup and hold groups in the view, not one of each."
        }
        lassign [dict get $nominal $name] \
            nominal_setup_rise nominal_setup_fall nominal_hold_rise nominal_hold_fall
        lassign [dict get $derated $name] setup_rise setup_fall hold_rise hold_fall
        foreach {type rise fall nominal_rise nominal_fall} [list \
                setup $setup_rise $setup_fall $nominal_setup_rise $nominal_setup_fall \
                hold $hold_rise $hold_fall $nominal_hold_rise $nominal_hold_fall] {
            set number {values\(\"([-0-9.]+)\"\);}
            set pattern "(timing_type : ${type}_rising;\\s+rise_constraint\\(scalar\\) \\x7b\\s+)$number"
            append pattern "(\\s+\\x7d\\s+fall_constraint\\(scalar\\) \\x7b\\s+)$number"
            if {![regexp $pattern $segment -> head old_rise middle old_fall]} {
                utl::error FLW 101 "$name: the view's $type values do not parse."
            }
            foreach value [list $rise $fall $nominal_rise $nominal_fall] {
                if {$value eq ""} {
                    utl::error FLW 101 "$name: the view has $type values, and no path from a rising\
                        and a falling input was timed."
                }
            }
            if {abs($old_rise - $nominal_rise) > 0.01 || abs($old_fall - $nominal_fall) > 0.01} {
                utl::error FLW 102 [format \
                    "%s: the view's %s values %s and %s are not the nominal %.5f and %.5f timed here." \
                    $name $type $old_rise $old_fall $nominal_rise $nominal_fall]
            }
            set worst_change [expr {max($worst_change, abs($rise - $old_rise), abs($fall - $old_fall))}]
            regsub $pattern $segment \
                "\\1values(\"[format %.5f $rise]\");\\3values(\"[format %.5f $fall]\");" segment
        }
        incr patched
        append text $segment
    }
    if {$patched != [llength $timed_inputs]} {
        utl::error FLW 101 "$patched inputs of the view have setup and hold values,\
            [llength $timed_inputs] were timed."
    }
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
    utl::info FLW 103 [format \
        "%s: setup and hold of %d inputs timed again with the derates, changed by up to %.1f ps." \
        $lib $patched $worst_change]
}
