# ============================================================================
# flat_timing.tcl: top and partitions timed together with parasitics
# ============================================================================

set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# ============================================================================
# Placement parasitics
# ============================================================================

# This step runs in openroad while a level has no extracted parasitics. It
# writes the level's placement estimate as SPEF, so that the analysis below
# reads the same kind of file either way.
if {$::env(FLAT_STEP) eq "estimate"} {
    foreach lib $::env(FLAT_LIBS) {
        read_liberty $lib
    }
    read_db $::env(FLAT_DB)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    exit
}

# ============================================================================
# Design
# ============================================================================

set view   $::env(FLAT_VIEW)
set corner $::env(FLAT_CORNER)
set check  [expr {$corner eq "ss" ? "max" : "min"}]
set engines {u_eng0 u_eng1 u_eng2 u_eng3}

proc fail {message} {
    puts "FLAT TIMING FAIL: $message"
    exit 1
}

# Arcs that the FF and SS views of the kit disagree on, and timing groups
# from outputs, which the kit carries on a few cells.
suppress_msg 1111 1212

foreach lib $::env(FLAT_LIBS) {
    if {[catch {read_liberty $lib} message]} {
        fail "cannot read $lib: $message"
    }
}

# The top view links each partition instance to the partition's Liberty
# abstract, the flat view to its netlist. The partition view times the
# partition netlist alone, for its own figure.
if {$view eq "partition"} {
    read_verilog $::env(FLAT_ENGINE_NETLIST)
    if {[catch {link_design -no_black_boxes fold_engine} message]} {
        fail "fold_engine does not link: $message"
    }
    set engines {}
} else {
    read_verilog $::env(FLAT_TOP_NETLIST)
    if {$view eq "flat"} {
        read_verilog $::env(FLAT_ENGINE_NETLIST)
    }
    if {[catch {link_design -no_black_boxes ccs_top; get_cells u_eng0} message]} {
        fail "ccs_top does not link: $message"
    }
    foreach engine $engines {
        set hierarchical [get_property [get_cells $engine] is_hierarchical]
        if {$hierarchical != ($view eq "flat")} {
            fail "$engine is [expr {$hierarchical ? {a netlist} : {a leaf cell}}] in the $view view"
        }
    }
}

# ============================================================================
# Parasitics
# ============================================================================

set spefs [list {} [expr {$view eq "partition" ? $::env(FLAT_ENGINE_SPEF) : $::env(FLAT_TOP_SPEF)}]]
if {$view eq "flat"} {
    foreach engine $engines {
        lappend spefs $engine $::env(FLAT_ENGINE_SPEF)
    }
}
foreach {path spef} $spefs {
    if {![file readable $spef]} {
        fail "SPEF $spef is missing"
    }
    set options [expr {$path eq "" ? {} : [list -path $path]}]
    if {[catch {read_spef {*}$options $spef} message]} {
        fail "cannot read $spef: $message"
    }
}

# ============================================================================
# Constraints
# ============================================================================

# Clocks are propagated once the netlists hold a clock tree, and the port
# budgets then count from the mean arrival, as at sign-off.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set clock_tree_built 1
}
# The partition's constraints may come in several files, read in order:
# its flow's SDC, then the budgets it is signed off to.
set sdc [expr {$view eq "partition" ? $::env(FLAT_ENGINE_SDC) : [list $::env(FLAT_SDC)]}]

# Sign-off counts the top's port budgets from the mean arrival at the top's
# own registers. Flat, the mean would take in the partitions' registers
# too, so the flat view reads a copy of the SDC that names the reference
# register chosen in the top view.
if {$view eq "flat"} {
    set path $out_dir/top_$corner.reference
    if {![file readable $path]} {
        fail "the top view's reference registers $path are missing"
    }
    set channel [open $path]
    set references [string trim [read $channel]]
    close $channel
    set channel [open [lindex $sdc 0]]
    set text [read $channel]
    close $channel
    foreach {clock pin} $references {
        set pattern [string map {[ \\[ ] \\]} $pin]
        if {[llength [get_pins -quiet $pattern]] != 1} {
            fail "reference register pin $pin not found in the flat netlist"
        }
        set call "\[at_mean_arrival $clock\]"
        if {[string first $call $text] < 0} {
            fail "the SDC takes no reference for $clock"
        }
        set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"] $text]
    }
    set sdc $out_dir/ccs_top.flat_$corner.sdc
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
}
foreach path $sdc {
    if {![file readable $path]} {
        fail "SDC $path is missing"
    }
    read_sdc $path
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
if {$view eq "top"} {
    set channel [open $out_dir/top_$corner.reference w]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        regexp {^([^,]+),(.*)$} $key -> clock pin
        puts $channel [list $clock $pin]
    }
    close $channel
}

# The top's constraints derate only its own SRAM. The partitions' SRAMs
# also have a typical view only, and take the same 10% here.
if {$view eq "flat"} {
    set partition_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_128x64}]
    set_timing_derate -early 0.90 -cell_delay $partition_srams
    set_timing_derate -late  1.10 -cell_delay $partition_srams
}

# Every driver with a load must carry parasitics. Unused inputs, spare
# cells and spare tie cells drive nothing and have no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "no annotation report: $annotation"
}
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    set nets [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    if {$driver eq "" && $nets eq "" && [get_ports -quiet $name] eq ""} {
        fail "annotation report line not understood: '$name'"
    }
    set loads 0
    foreach net $nets {
        if {$net eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} {
                incr loads
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                incr loads
            }
        }
    }
    if {$loads > 0} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] loaded drivers without parasitics: [lrange $missing 0 9]"
}

# ============================================================================
# Reports
# ============================================================================

# Figures in ps. Path slacks come in the kit's time unit, which is ps.
set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
set figures [list worst $worst total $total]

set report [open $out_dir/${view}_$corner.rpt w]
puts $report "View $view at $corner ([expr {$check eq "max" ? "setup" : "hold"}]), clocks $::env(FLAT_CLOCKS)"
puts $report [format "Worst slack %.1f ps, total negative slack %.1f ps" $worst $total]
foreach clock [get_clocks *] {
    puts $report [format "Mean arrival of %s at its registers %.1f ps" [get_name $clock] \
        [mean_clock_arrival [get_name $clock]]]
}

# Worst endpoints by where the path lies. A class that none of the sampled
# endpoints falls in is reported as no worse than the last of them.
set sample 2000
set paths [find_timing_paths -path_delay $check -sort_by_slack -group_path_count $sample -endpoint_path_count 1]
set classes {}
set last INF
foreach path $paths {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set last $slack
    set from_engine [expr {[regexp {^(u_eng[0-3])/} $from -> engine] ? $engine : ""}]
    set to_engine [expr {[regexp {^(u_eng[0-3])/} $to -> engine] ? $engine : ""}]
    if {$view eq "partition" || ($from_engine ne "" && $from_engine eq $to_engine)} {
        set class inside
    } elseif {$from_engine eq "" && $to_engine eq ""} {
        set class own
    } else {
        set class crossing
    }
    if {![dict exists $classes $class]} {
        dict set classes $class [list $slack $from $to]
    }
}
puts $report "\nWorst endpoint of each kind among the $sample worst\n"
set kinds [dict get {partition {inside} top {own crossing} flat {inside own crossing}} $view]
foreach class $kinds {
    if {[dict exists $classes $class]} {
        lassign [dict get $classes $class] slack from to
        lappend figures $class $slack
        puts $report [format "%-9s %9.1f ps  %s -> %s" $class $slack $from $to]
    } else {
        lappend figures $class [expr {$last eq "INF" ? "INF" : [format ">%.1f" $last]}]
    }
}
if {[llength $paths]} {
    set path [lindex $paths 0]
    set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
} else {
    set where "no constrained path"
}

# Paths across the partition boundary, by direction.
foreach direction {input output} {
    set pins {}
    foreach engine $engines {
        foreach pin [get_pins $engine/*] {
            if {[get_property $pin direction] eq $direction} {
                lappend pins $pin
            }
        }
    }
    if {![llength $pins]} continue

    # A leaf cell's input pin is an endpoint, which -through does not match.
    set select [expr {$view eq "top" && $direction eq "input" ? "-to" : "-through"}]
    set paths [find_timing_paths -path_delay $check $select $pins -sort_by_slack \
        -group_path_count 10 -endpoint_path_count 1]
    lappend figures $direction [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
    puts $report "\nWorst paths through partition ${direction}s\n"
    foreach path $paths {
        puts $report [format "%9.1f ps  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {[llength $paths]} {
        sta::redirect_string_begin
        report_checks -path_delay $check $select $pins -fields {slew cap input_pins} -digits 1
        puts $report [sta::redirect_string_end]
    }
}

puts $report "\nWorst path\n"
sta::redirect_string_begin
report_checks -path_delay $check -fields {slew cap input_pins} -digits 1
puts $report [sta::redirect_string_end]
close $report

proc figure {value} {
    return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}

set channel [open $out_dir/${view}_$corner.figures w]
foreach {name value} $figures {
    puts $channel [format "%-8s %s" $name [figure $value]]
}
close $channel

if {$view ne "flat"} {
    puts [format "FLAT TIMING: %s view at %s written, worst slack %.1f ps (%s)" $view $corner $worst $where]
    exit
}

# ============================================================================
# Port budgets
# ============================================================================

# The partition is closed to the budgets of its own SDC. Flat, each budget
# is measured from the mean clock arrival at the partition's registers: an
# input's latest arrival at the pin, and what an output leaves of the
# period. A budget that the top uses beyond the SDC's fails the check.
# A budget may name a group of pins (beat_data[*]) or one pin
# (beat_data[59]); the later file and the later line win, and a pin's own
# budget wins over its group's. Each pin is held to its own budget.
proc sdc_budgets {paths {bound max}} {
    set budgets {}
    foreach path $paths {
        set budgets [dict merge $budgets [sdc_file_budgets $path $bound]]
    }
    if {![dict size $budgets]} {
        fail "no port budget found in $paths"
    }
    return $budgets
}
proc sdc_file_budgets {path bound} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set values {}
    foreach {line name value} [regexp -all -inline -line {^set (\w+)\s+(\d+)\s*$} $text] {
        dict set values $name $value
    }
    set budgets {}
    set pattern [string map [list @BOUND@ $bound] {^set_(input|output)_delay\s+\{\*\}\$core\s+-@BOUND@\s+(?:\$(\w+)|(\d+))\s+\[get_ports (?:\{([^\}]+)\}|([\w\[\]]+))\]\s*$}]
    foreach {line direction name number listed single} [regexp -all -inline -line $pattern $text] {
        set ports [expr {$listed ne "" ? $listed : $single}]
        if {$name ne ""} {
            if {![dict exists $values $name]} {
                fail "budget \$$name of $path has no value"
            }
            set value [dict get $values $name]
        } else {
            set value $number
        }
        foreach port $ports {
            dict set budgets [list [regsub {\[\*\]$} $port {}] $direction] $value
        }
    }
    # A delay line of this bound that the pattern above does not read would
    # be a budget left out of the check.
    foreach line [regexp -all -inline -line "^set_(?:input|output)_delay\\s.*-$bound\\s.*$" $text] {
        if {![regexp -line $pattern $line]} {
            fail "budget line of $path not understood: '$line'"
        }
    }
    return $budgets
}
# The budget of one pin: its own, else its group's.
proc pin_budget {allowed port direction} {
    if {[dict exists $allowed [list $port $direction]]} {
        return [dict get $allowed [list $port $direction]]
    }
    set group [list [regsub {\[[0-9]+\]$} $port {}] $direction]
    if {[dict exists $allowed $group]} {
        return [dict get $allowed $group]
    }
    fail "partition port $port ($direction) has no budget in the SDC"
}
# Each group's row shows its pin with the least room left, and every pin
# is written to budgets_pins_CORNER.txt.
proc budget_tables {measured corner out_dir check} {
    set over {}
    set groups {}
    set channel [open $out_dir/budgets_pins_$corner.txt w]
    puts $channel [format "%-22s %-6s %8s %8s  %s" port dir "sdc ps" [expr {$check eq "max" ? "used ps" : "min ps"}] pin]
    foreach row [lsort -index 4 $measured] {
        lassign $row port direction budget used pin
        puts $channel [format "%-22s %-6s %8d %8.1f  %s" $port $direction $budget $used $pin]
        set room [expr {$check eq "max" ? $budget - $used : $used - $budget}]
        set key [list [regsub {\[[0-9]+\]$} $port {}] $direction]
        if {![dict exists $groups $key] || $room < [lindex [dict get $groups $key] 0]} {
            dict set groups $key [list $room $budget $used $pin]
        }
        if {$room < 0} {
            dict lappend over $key [list $room $budget $used $pin]
        }
    }
    close $channel
    set channel [open $out_dir/budgets_$corner.txt w]
    puts $channel [format "%-18s %-6s %8s %8s  %s" port dir "sdc ps" [expr {$check eq "max" ? "used ps" : "min ps"}] \
        [expr {$check eq "max" ? "pin with least room" : "pin with least room"}]]
    foreach key [lsort [dict keys $groups]] {
        lassign [dict get $groups $key] room budget used pin
        puts $channel [format "%-18s %-6s %8d %8.1f  %s" {*}$key $budget $used $pin]
    }
    close $channel
    set reasons {}
    foreach key [lsort [dict keys $over]] {
        set pins [dict get $over $key]
        lassign [lindex [lsort -real -index 0 $pins] 0] room budget used pin
        lappend reasons [format "%s %s %.1f ps against %d (%s; %d pins)" {*}$key $used $budget $pin [llength $pins]]
    }
    return [list [dict size $groups] [llength $measured] $reasons]
}

if {$check eq "max"} {
    set allowed [sdc_budgets $::env(FLAT_ENGINE_SDC)]
    set period [expr {[get_property [get_clocks clk] period]}]
    set latencies [dict get [::clock_arrival::latencies] clk]
    set measured {}
    foreach engine $engines {
        set sum 0.0
        set count 0
        dict for {pin corners} $latencies {
            if {[string match $engine/* [get_full_name $pin]]} {
                set sum [expr {$sum + [lindex [dict values $corners] 0]}]
                incr count
            }
        }
        if {!$count} {
            fail "no register of $engine is clocked"
        }
        set mean [expr {1e12 * $sum / $count}]
        foreach pin [get_pins $engine/*] {
            set port [get_property $pin lib_pin_name]
            if {$port eq "clk"} continue
            set direction [get_property $pin direction]
            set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            # A path lists leaf pins only: an input counts to the first
            # pin inside the partition, an output from the last one, so
            # the partition's own wire at the pin is counted as used.
            set arrival ""
            foreach point [get_property $path points] {
                set inside [string match $engine/* [get_full_name [get_property $point pin]]]
                if {$inside && ($direction eq "output" || $arrival eq "")} {
                    set arrival [get_property $point arrival]
                }
            }
            if {$arrival eq ""} {
                fail "the worst path through [get_full_name $pin] has no pin inside $engine"
            }
            if {$direction eq "input"} {
                set used [expr {$arrival - $mean}]
            } else {
                set used [expr {$period + $mean - ($arrival + [get_property $path slack])}]
            }
            lappend measured [list $port $direction [pin_budget $allowed $port $direction] $used \
                [get_full_name $pin]]
        }
    }
    lassign [budget_tables $measured $corner $out_dir max] groups pins over
    puts "Partition port budgets: $pins pins in $groups groups measured, [llength $over] groups with pins over the SDC's"
}

# Hold budgets of the inputs: flat, an input's earliest arrival at the
# first pin inside the partition, from the mean clock arrival at the
# partition's registers at this corner. The SDC's -min input delay may not
# exceed it.
if {$check eq "min"} {
    set allowed [sdc_budgets $::env(FLAT_ENGINE_SDC) min]
    set latencies [dict get [::clock_arrival::latencies] clk]
    set measured {}
    foreach engine $engines {
        set sum 0.0
        set count 0
        dict for {pin corners} $latencies {
            if {[string match $engine/* [get_full_name $pin]]} {
                set sum [expr {$sum + [lindex [dict values $corners] 0]}]
                incr count
            }
        }
        if {!$count} {
            fail "no register of $engine is clocked"
        }
        set mean [expr {1e12 * $sum / $count}]
        foreach pin [get_pins $engine/*] {
            set port [get_property $pin lib_pin_name]
            if {$port eq "clk" || [get_property $pin direction] ne "input"} continue
            set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
            if {![llength $paths]} continue
            set arrival ""
            foreach point [get_property [lindex $paths 0] points] {
                if {$arrival eq "" && [string match $engine/* [get_full_name [get_property $point pin]]]} {
                    set arrival [get_property $point arrival]
                }
            }
            if {$arrival eq ""} {
                fail "the earliest path through [get_full_name $pin] has no pin inside $engine"
            }
            set used [expr {$arrival - $mean}]
            lappend measured [list $port input [pin_budget $allowed $port input] $used [get_full_name $pin]]
        }
    }
    lassign [budget_tables $measured $corner $out_dir min] groups pins over
    puts "Partition hold budgets: $pins input pins in $groups groups measured, [llength $over] groups with pins earlier than the SDC's"
}

# ============================================================================
# Slew
# ============================================================================

# The partition's timing views set no slew limit on its pins, so neither
# the top's sign-off nor its repair judges the edge that reaches the first
# cell inside a partition. Flat, at SS, every pin is held to its own
# Liberty limit and to the SDC's.
set slew_misses {}
if {$view eq "flat" && $check eq "max"} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set channel [open $out_dir/slew_$corner.txt w]
    puts $channel "pin limit_ps slew_ps slack_ps"
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} [string trim $line] \
                -> pin limit slew slack]} {
            lappend slew_misses [list $pin $slew $limit]
            puts $channel [list $pin $limit $slew $slack]
        } elseif {[string match *VIOLATED* $line]} {
            fail "slew report line not understood: '$line'"
        }
    }
    close $channel
    set counted [sta::max_slew_violation_count]
    if {$counted != [llength $slew_misses]} {
        fail "the slew report lists [llength $slew_misses] pins over their limit, the timer counts $counted"
    }
    puts "Slew: [llength $slew_misses] pins over their limit at $corner"
}

# ============================================================================
# Verdict
# ============================================================================

# The figures of the top and the partition alone come from the sessions
# that run first.
proc read_figures {path} {
    if {![file readable $path]} {
        fail "figures $path are missing"
    }
    set channel [open $path]
    set figures {}
    foreach line [split [string trim [read $channel]] "\n"] {
        if {![regexp {^(\w+)\s+(\S+)$} $line -> name value]} {
            fail "line of $path does not parse: '$line'"
        }
        dict set figures $name $value
    }
    close $channel
    return $figures
}
set top [read_figures $out_dir/top_$corner.figures]
set partition [read_figures $out_dir/partition_$corner.figures]

set format "%-30s %12s %12s %12s"
puts [format $format "[expr {$check eq "max" ? "Setup" : "Hold"}] at $corner (ps)" "top alone" "partition" "flat"]
foreach {name label} {worst "worst slack" total "total negative slack" inside "worst inside partitions" \
                      own "worst in the top's own logic" input "worst into partitions" \
                      output "worst out of partitions"} {
    set values {}
    foreach source [list $top $partition [dict create {*}$figures]] {
        lappend values [expr {[dict exists $source $name] ? [figure [dict get $source $name]] : "-"}]
    }
    puts [format $format $label {*}$values]
}
puts "Worst path: $where"
# Every reason is named, not only the first.
set reasons {}
if {$worst < 0} {
    lappend reasons [format "worst slack %.1f ps at %s" $worst $corner]
}
if {$check eq "max" && [llength $over]} {
    lappend reasons "port budgets used beyond the partition's SDC: [join $over {, }]"
}
if {$check eq "min" && [llength $over]} {
    lappend reasons "inputs that arrive earlier than the partition's hold budgets: [join $over {, }]"
}
if {[llength $slew_misses]} {
    set worst_slew [lindex [lsort -real -decreasing -index 1 $slew_misses] 0]
    lappend reasons [format "%d pins over their slew limit, worst %s at %.1f ps against %.1f" \
        [llength $slew_misses] {*}$worst_slew]
}
if {[llength $reasons]} {
    fail [join $reasons "; "]
}
puts "FLAT TIMING PASS at $corner"
