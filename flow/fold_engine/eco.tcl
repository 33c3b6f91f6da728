# ============================================================================
# eco.tcl: fold_engine change round on the final database
# ============================================================================

# ============================================================================
# Root of the register tree
# ============================================================================

# The tree step hangs late port registers, in groups of neighbours, on
# clock buffers of their own, most of them fed from the root net of the
# register tree, and does so in two passes: a group that the second pass
# moves leaves the first pass's buffer without a load. In run fe-34 the
# root net, driven by one BUFx12, carried 48 loads across the partition,
# 16 of them such empty buffers, and sign-off read 328.0 ps of slew at its
# far pins at SS (limit 320 ps) and port registers on them up to 48.8 ps
# after the mean at FF (limit 45.45 ps), since the wire's delay does not
# scale with the corner as the cells' does. The empty buffers are removed,
# and a buffer that feeds eight or more port clock buffers (the root's;
# a clock gate is left as it is) is upsized. On fe-34's final database, timed
# on placement estimates, that took the worst slew at those pins from
# 363.4 to 303.8 ps at SS and the latest port register from 64.0 to
# 47.7 ps after the mean at FF (70.8 to 46.0 ps at SS).
set root_buffer BUFx16f_ASAP7_75t_L
set empty 0
set feeds {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match port_clock_buffer_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr empty
        continue
    }
    dict incr feeds [[[$inst findITerm A] getNet] getName]
}
utl::info FLW 84 "$empty port clock buffers without a load removed."
dict for {name count} $feeds {
    if {$count < 8} continue
    set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![string match BUF* $master]} continue
    replace_cell $cell $root_buffer
    utl::info FLW 84 "$name feeds $count port clock buffers: its driver [get_full_name $cell] goes from $master to $root_buffer."
}

# ============================================================================
# Early port registers
# ============================================================================

# Port registers that the tree left more than 30 ps ahead of the mean at
# SS (run fe-28: u_front.u_writer.ahead[10]_reg at -60.7 ps) get clock
# buffers in front of their clock pins until they are within it, ahead of
# the repair below, which then mends their paths. The round's reroute
# moves the clock wires too: in run fe-34, with a bound of 40 ps,
# u_front.u_beat_queue.eor_last_reg ended 51.5 ps ahead and 8.2 ps short
# of setup.
set early_bound 30.0
set mean [mean_clock_arrival clk ss]
foreach iterm [dict keys [port_registers {clk scan_en} 1]] {
    set name [[$iterm getInst] getName]
    set pin [get_pins "$name/CLK"]
    for {set step 0} {$step < 4 && [get_property $pin arrival_max_rise] < $mean - $early_bound} {incr step} {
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
# no longer delayed here. Setup keeps 15 ps, because the reroute that
# follows cost run fe-34 up to 14 ps (+5.7 ps in the round, -8.2 ps at
# the final stage), and sign-off read run fe-28's input paths up to
# 1.2 ps worse than the flow.
# The repair builds its buffer trees on the global routes, and those that
# the routed database holds miss pins on some nets (RSZ-0074: in run
# fe-34 net _01538_ of u_front.u_writer.closed_length[10]_reg stopped the
# repair twice; once the root buffer above had changed the clock
# arrivals it stopped before any move, and with each such net set
# dont_touch it stopped on four more, then on ODB-0372). The global
# routes are therefore made again, with the adjustments of the global
# route stage, before the repair; every signal wire is routed again
# after it in any case. Should the repair still stop so, the moves made
# until then stay and it goes on without rebuffering.
global_route -end_incremental
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100
global_route -start_incremental
use_slvt 1
if {[catch {repair_timing -setup -skip_buffer_removal -setup_margin 15 -max_utilization $max_utilization} message]} {
    if {![string match *RSZ-0074* $message]} {
        error $message
    }
    utl::warn FLW 77 "Setup repair stopped on a global route ($message), and runs again without rebuffering."
    repair_timing -setup -skip_buffer_removal -skip_buffering -setup_margin 15 -max_utilization $max_utilization
}
use_slvt 0
use_delay_cells 1
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
use_delay_cells 0

# ============================================================================
# Hold endpoints left by repair
# ============================================================================

# repair_timing stops on a few endpoints (RSZ-0064). In run fe-28 six port
# stage registers of the beat queue kept -21 ps at FF; the round then put
# an HB4 delay cell at each data pin, whose 78 ps at SS left setup at
# -13.7 ps. The port registers' branch is early at SS and late at FF,
# since its long wire's delay does not scale with the corner, so their
# input paths have narrow windows (evt_calls[0]_reg: +13.3 ps setup,
# -5.3 ps hold). Each endpoint now gets one delay cell a round on the pin
# of its worst hold path that has the most setup slack through it (on a
# branch that the setup-critical path does not share, where there is
# one), the smallest of the kit's four delay cells that meets the hold
# margin without taking that pin's setup slack below 5 ps.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set setup_floor 5.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set round 0} {$round < 4} {incr round} {
    # Names first: a path object is not read again once slacks are asked.
    set cases {}
    foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin / 2.0}] \
                      -group_path_count 200 -endpoint_path_count 1] {
        set names {}
        foreach point [get_property $path points] {
            lappend names [get_full_name [get_property $point pin]]
        }
        lappend cases $names
    }
    set added 0
    foreach names $cases {
        set endpoint [lindex $names end]
        if {![string match */D $endpoint]} continue
        if {[get_property [get_pins $endpoint] slack_min] >= $hold_margin / 2.0} continue
        set choice ""
        set most -1e9
        foreach name [lrange $names 1 end] {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin direction] ne "input"} continue
            set setup [get_property $pin slack_max]
            if {$setup ne "" && $setup > $most} {
                set most $setup
                set choice $name
            }
        }
        if {$choice eq "" || $most < $setup_floor} continue
        set pin [get_pins $choice]
        set label [string map {\\ {} / _ . _ [ _ ] _} $choice]
        set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
        insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name hold_eco_${round}_$label -net_name hold_eco_${round}_${label}_net
        # The buffer's name gets a number appended, so it is found as the
        # pin's new driver.
        set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        if {[get_property $pin slack_max] < $setup_floor} {
            remove_buffers $cell
            utl::info FLW 75 [format "%s: no delay cell fits at %s (%.1f ps of setup slack)" $endpoint $choice $most]
            continue
        }
        set kept [lindex $hold_cells 0]
        foreach master [lrange $hold_cells 1 end] {
            if {[get_property [get_pins $endpoint] slack_min] >= $hold_margin} break
            replace_cell $cell $master
            if {[get_property $pin slack_max] < $setup_floor} {
                replace_cell $cell $kept
                break
            }
            set kept $master
        }
        utl::info FLW 75 [format "%s: %s at %s, hold %.1f ps, setup there %.1f ps (was %.1f ps)" $endpoint $kept \
            $choice [get_property [get_pins $endpoint] slack_min] [get_property $pin slack_max] $most]
        incr added
    }
    utl::info FLW 75 "Hold round $round: $added delay cells."
    if {!$added} break
}
