# ============================================================================
# report.tcl: placement figures and worst paths by class
# ============================================================================

proc instance_counts {} {
    set cells 0
    set taps 0
    set slvt 0
    set flops 0
    set macros 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            if {[string match fakeram* $name]} {
                incr macros
            }
        } elseif {[string match TAPCELL* $name]} {
            incr taps
        } elseif {[string match FILLER* $name]} {
            continue
        } else {
            incr cells
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            if {[string match *_SL $name]} {
                incr slvt
            }
            if {[string match SDFH* $name]} {
                incr flops
            }
        }
    }
    return [dict create cells $cells taps $taps slvt $slvt flops $flops macros $macros cell_area $area]
}

proc partition_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc sram_pins {kind} {
    set srams [get_cells -filter "ref_name =~ fakeram*"]
    if {$kind eq "clock"} {
        return [get_pins -of_objects $srams -filter "name == clk"]
    }
    return [get_pins -of_objects $srams -filter "direction == input && name != clk"]
}

# Worst setup path of each class at the slow corner: one line each, then
# the full paths.
proc report_path_classes {file} {
    set flop_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
    set flop_data   [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
    set sram_clocks [sram_pins clock]
    set sram_inputs [sram_pins input]
    set classes [list \
        reg_to_reg  [list -from $flop_clocks -to $flop_data] \
        from_sram   [list -from $sram_clocks] \
        into_sram   [list -to $sram_inputs] \
        from_input  [list -from [all_inputs]] \
        to_output   [list -to [all_outputs]]]
    set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
    if {[llength $gates]} {
        lappend classes into_gate [list -to [get_pins -of_objects $gates -filter "name == ENA"]]
    }
    set blocks [partition_names]
    if {[llength $blocks]} {
        set block_pins [get_pins -of_objects [get_cells $blocks]]
        lappend classes \
            into_block  [list -to [get_pins $block_pins -filter "direction == input"]] \
            from_block  [list -from [get_pins $block_pins -filter "name == clk"]]
    }
    set summary {}
    set details {}
    foreach {class arguments} $classes {
        set ends [find_timing_paths {*}$arguments -path_delay max -sort_by_slack -group_path_count 1]
        if {![llength $ends]} {
            lappend summary [format "%-11s %9s" $class none]
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
        lappend summary [format "%-11s %9.1f  %s -> %s" $class $slack $from $to]
        sta::redirect_string_begin
        report_checks {*}$arguments -path_delay max -fields {fanout capacitance slew} -digits 1
        lappend details "== $class" [sta::redirect_string_end]
    }
    set channel [open $file w]
    puts $channel [format "%-11s %9s  %s" class "slack ps" "start -> end"]
    puts $channel [join $summary \n]
    puts $channel ""
    puts $channel [join $details \n]
    close $channel
    return $summary
}

proc report_stage {stage} {
    global stage_dir utilization
    set counts [instance_counts]
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    lassign [netlist_area] cell_area macro_area
    set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
    set file [open $stage_dir/$stage.figures w]
    foreach {key value} [list \
        cells        [dict get $counts cells] \
        flops        [dict get $counts flops] \
        slvt_pct     [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]] \
        taps         [dict get $counts taps] \
        srams        [dict get $counts macros] \
        cell_area    [format %.1f $cell_area] \
        macro_area   [format %.1f $macro_area] \
        core_area    [format %.1f $core_area] \
        utilization  [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
        wns_ps       [format %.1f [expr {min(0, $setup_wns)}]] \
        tns_ps       [format %.1f $setup_tns] \
        hold_ps      [format %.1f [expr {min(0, $hold_wns)}]]] {
        puts $file [format "%-13s %s" $key $value]
        utl::info FLW 50 [format "%-13s %s" $key $value]
    }
    close $file
}
