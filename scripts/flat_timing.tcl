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

# In the flat view every partition instance must link to the partition's
# netlist, and in the top view to its Liberty abstract.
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

# ============================================================================
# Parasitics
# ============================================================================

set spefs [list {} $::env(FLAT_TOP_SPEF)]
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
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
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
close $report

set channel [open $out_dir/${view}_$corner.figures w]
foreach {name value} $figures {
    puts $channel [format "%-7s %s" $name [expr {$value eq "INF" ? "INF" : [format %.1f $value]}]]
}
close $channel

if {$view ne "flat"} {
    puts "FLAT TIMING: top view at $corner written"
    exit
}

# ============================================================================
# Verdict
# ============================================================================

# The top's own figure comes from the session with the partition's
# abstract, which runs first.
set own {}
if {[file readable $out_dir/top_$corner.figures]} {
    set channel [open $out_dir/top_$corner.figures]
    set own [read $channel]
    close $channel
}
puts [format "%-34s %12s %12s" "[expr {$check eq "max" ? "Setup" : "Hold"}] at $corner (ps)" "top alone" "flat"]
foreach {name label} {worst "worst slack" total "total negative slack" input "worst into partitions" \
                      output "worst out of partitions"} {
    set alone [expr {[dict exists $own $name] ? [dict get $own $name] : "-"}]
    set flat [dict get $figures $name]
    puts [format "%-34s %12s %12s" $label $alone [expr {$flat eq "INF" ? "INF" : [format %.1f $flat]}]]
}
if {$own eq ""} {
    fail "the top's own figure at $corner is missing"
}
if {$worst < 0} {
    fail [format "worst slack %.1f ps at %s" $worst $corner]
}
puts "FLAT TIMING PASS at $corner"
