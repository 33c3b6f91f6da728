# ============================================================================
# eco.tcl: fold_engine change round on the final database
# ============================================================================

# ============================================================================
# Early port registers
# ============================================================================

# Port registers that the tree left more than 40 ps ahead of the mean at
# SS (run fe-28: u_front.u_writer.ahead[10]_reg at -60.7 ps) get clock
# buffers in front of their clock pins until they are within it, ahead of
# the repair below, which then mends their paths.
set mean [mean_clock_arrival clk ss]
foreach iterm [dict keys [port_registers {clk scan_en} 1]] {
    set name [[$iterm getInst] getName]
    set pin [get_pins "$name/CLK"]
    for {set step 0} {$step < 4 && [get_property $pin arrival_max_rise] < $mean - 40.0} {incr step} {
        set label [string map {\\ {} / _ . _ [ _ ] _} $name]
        lassign [[$iterm getInst] getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name early_clock_${step}_$label -net_name early_clock_${step}_${label}_net
        utl::info FLW 76 [format "%s clocked later, at %.1f ps against a mean of %.1f ps" \
            $name [get_property $pin arrival_max_rise] $mean]
    }
}

# ============================================================================
# Repair
# ============================================================================

# Repair of the last setup and hold misses on extracted parasitics. The
# beat queue's clock gates take their enables from registers, so they are
# no longer delayed here. Setup keeps 5 ps, because sign-off read run
# fe-28's input paths up to 1.2 ps worse than the flow.
use_slvt 1
repair_timing -setup -skip_buffer_removal -setup_margin 5 -max_utilization $max_utilization
use_slvt 0
use_delay_cells 1
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
use_delay_cells 0

# ============================================================================
# Hold endpoints left by repair
# ============================================================================

# repair_timing stops on a few endpoints (RSZ-0064): in run fe-28 six port
# stage registers of the beat queue kept -21 ps at FF. Each gets delay
# cells in front of its data pin, one a round, while its setup slack
# allows.
for {set round 0} {$round < 4} {incr round} {
    set added 0
    set names {}
    foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin / 2.0}] \
                      -group_path_count 200 -endpoint_path_count 1] {
        lappend names [get_full_name [$path pin]]
    }
    foreach pin_name $names {
        if {![string match */D $pin_name]} continue
        set pin [get_pins $pin_name]
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < 40.0} continue
        set name [string map {\\ {} / _ . _ [ _ ] _} [get_full_name $pin]]
        set cell [get_cells -of_objects $pin]
        set location [[sta::sta_to_db_inst $cell] getLocation]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name hold_eco_${round}_$name -net_name hold_eco_${round}_${name}_net
        incr added
    }
    utl::info FLW 75 "Hold round $round: $added delay cells."
    if {!$added} break
}
