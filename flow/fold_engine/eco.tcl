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
# scale with the corner as the cells' does. The empty buffers are
# removed. On fe-34's final database, timed on placement estimates, that
# took the worst slew at those pins from 363.4 to 329.3 ps at SS and the
# latest port register from 64.0 to 53.5 ps after the mean at FF (sign-off
# read 48.8 ps where these estimates read 64.0 ps). Upsizing the root's
# driver as well (BUFx16f, run fe-35) made the registers on the root's
# port clock buffers early: sign-off read port skew at FF within its
# limit, but u_front.u_ingress.adapter[70]_reg 48.7 ps ahead of the mean
# at SS and u_accumulator.ring_used[10]_reg, on a buffer fed from the
# root, 33.7 ps ahead and 14.7 ps short of setup from rec_ready at the
# plan's budget, which the reroute had moved after the repair. The root
# keeps its driver.
set empty 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match port_clock_buffer_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr empty
    }
}
utl::info FLW 84 "$empty port clock buffers without a load removed."

# ============================================================================
# Early port registers
# ============================================================================

# Port registers that the tree left ahead of the mean at SS (run fe-28:
# u_front.u_writer.ahead[10]_reg at -60.7 ps) get clock buffers in front
# of their clock pins until they are within the bound, ahead of the
# repair below, which then mends their paths. The round's reroute moves
# the clock wires too: in run fe-34, with a bound of 40 ps,
# u_front.u_beat_queue.eor_last_reg ended 51.5 ps ahead and 8.2 ps short
# of setup, and in run fe-35, with 30 ps and the root's driver upsized,
# sign-off read u_front.u_ingress.adapter[70]_reg 48.7 ps ahead (limit
# 45.45 ps) and u_accumulator.ring_used[10]_reg, on a port clock buffer
# fed from the root, 33.7 ps ahead and 28.7 ps short of setup from
# rec_ready. The bound is therefore 15 ps.
set early_bound 15.0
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
# no longer delayed here. Setup keeps 20 ps, because the reroute that
# follows cost run fe-34 up to 14 ps (+5.7 ps in the round, -8.2 ps at
# the final stage) and run fe-35 up to 29 ps at a margin of 15 ps (the
# path from rec_ready, whose capture register the reroute left early),
# and sign-off read run fe-28's input paths up to 1.2 ps worse than the
# flow.
# The repair builds its buffer trees on the global routes, and those that
# the routed database holds miss pins on some nets (RSZ-0074: in run
# fe-34 net _01538_ of u_front.u_writer.closed_length[10]_reg stopped the
# repair twice; in run fe-35, with the root's driver upsized, it stopped
# before any move, and with each such net set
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

# ============================================================================
# Input ports without a buffer
# ============================================================================

# An input port whose net reaches a cell other than a buffer or delay cell
# gets a buffer of its own. scan_en is left out: case analysis holds it in
# every mode, and its net is a buffer tree of its own. In run fe-35
# scan_in[1] went straight to the scan input of
# u_front.u_ingress.adapter[70]_reg (sign-off's port_buffers check),
# where in run fe-34 the round's hold repair had put a buffer by chance.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "scan_en"} continue
    if {[sta::is_clock_src [sta::get_port_pin [get_ports [$bterm getName]]]]} continue
    set bare {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend bare [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {![llength $bare]} continue
    set label [string map {[ _ ] _} [$bterm getName]]
    lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $bare \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_buffer_$label -net_name port_buffer_${label}_net
    utl::info FLW 86 "[$bterm getName]: a buffer ahead of [llength $bare] pins that no buffer drove."
    incr port_buffers
}
utl::info FLW 86 "$port_buffers input ports got a buffer."

# ============================================================================
# Slew
# ============================================================================

# In run fe-35 sign-off read 11 data pins over the 320 ps slew limit at SS
# (worst _58163_/B, 324.7 ps) after the round's reroute. The round repairs
# slew and capacitance with a 10% margin before timing, as the late
# change's round does.
repair_design -slew_margin 10 -cap_margin 10 -max_utilization $max_utilization

use_slvt 1
if {[catch {repair_timing -setup -skip_buffer_removal -setup_margin 20 -max_utilization $max_utilization} message]} {
    if {![string match *RSZ-0074* $message]} {
        error $message
    }
    utl::warn FLW 77 "Setup repair stopped on a global route ($message), and runs again without rebuffering."
    repair_timing -setup -skip_buffer_removal -skip_buffering -setup_margin 20 -max_utilization $max_utilization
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
