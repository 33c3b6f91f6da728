# ============================================================================
# eco_late.tcl: late change on a level's final database
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/report.tcl

set step $::env(ECO_STEP)

# ============================================================================
# Procedures
# ============================================================================

proc read_timing {spef} {
    global func_sdc corners
    set ::clock_tree_built 1
    # The parasitics come first, since the register that stands for the
    # mean arrival is chosen when the constraints are read, and again after
    # them, since a load that the constraints set is timed wrongly until then.
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

proc slack_figures {prefix} {
    set figures [list \
        ${prefix}_setup_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
        ${prefix}_tns_ps   [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] \
        ${prefix}_hold_ps  [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]]
    foreach {key value} $figures {
        utl::info FLW 300 [format "%-20s %s" $key $value]
    }
    return $figures
}

proc write_figures {file figures} {
    set channel [open $file w]
    foreach {key value} $figures {
        puts $channel [format "%-20s %s" $key $value]
    }
    close $channel
}

proc read_figures {file} {
    set figures {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $channel
    return $figures
}

proc physical_only {master} {
    return [regexp {^(FILLER|TAPCELL|DECAP)} $master]
}

# Master and place of every cell, and the pins of every signal net, so
# that a step can tell which cells it changed and which nets it touched.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![physical_only $master]} {
            dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Nets whose pins changed, and nets on cells that are new, resized or moved
proc touched_nets {cells_before pins_before} {
    set block [ord::get_db_block]
    set touched {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    dict for {name state} [cell_states] {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    return [dict keys $touched]
}

# Only new and resized cells may move. The others are locked while the
# placer legalizes and released after it.
proc legalize_new {cells_before} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Wires of the touched nets are removed and the router fills them in
# again, while the rest of the routing stays. Where the router then stops
# on a pin without access (DRT-1231) or leaves markers, every signal wire
# is removed and the router runs once more on the kept guides, as the
# frozen flow's repair round routes. Rerouting only the nets at fault did
# not serve: on run fe-31's partition the late change's repair step
# stopped on first_majority[0]_reg/SE of an emitter lane, and the next
# round, on that pin's net alone, left 338 spacing markers between gated
# clock nets with their non-default rule and the rails, which rose again
# during the router's passes and had stood through 64 passes in the round
# before.
proc destroy_wires {names} {
    set block [ord::get_db_block]
    set destroyed {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend destroyed $name
    }
    return $destroyed
}

# The first round has 16 passes: the patch step's routing was clean after
# three, and a round that has not converged by then is routed again in full.
proc route_round {round report {passes ""}} {
    set options [list -output_drc $report -verbose 1]
    if {$passes ne ""} {
        lappend options -droute_end_iter $passes
    }
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$options} message]
    set messages [utl::teeStringEnd]
    if {$failed} {
        if {[regexp {does not have access point|No access point for} "$messages $message"]} {
            utl::warn FLW 307 "Routing round $round stopped on a pin without access: $message"
            set ::access_pin ""
            regexp {Pin (\S+) does not have access point} "$messages $message" match ::access_pin
            return ""
        }
        error $message
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    return [regexp -all -line {^\s*violation type:} $text]
}

# A database read back from disk shows the router markers that the
# session which routed it did not: on the patch step's clean result of run
# fe-31's partition, a fresh session's router found 330 spacing markers in
# its first pass, all at the gated clocks' nets that carry the clock tree's
# non-default rules (double spacing), against the rails and the cells'
# pins, and no pass cleared them; it then ripped up nearby nets and
# stopped on a pin without access. With the rules taken off, the same
# database read back with none. The ECO's router therefore runs without
# the non-default rules: the clock wires already drawn keep their spacing,
# and only clock nets that the change touches are drawn with the default
# rule.
proc take_off_ndr {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr count
        }
    }
    utl::info FLW 309 "Non-default rules taken off $count nets for the ECO's routing."
}

# Nets named in a router report, the rails left out
proc marker_nets {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
    return $nets
}

# A net of the pin at which the router stopped
proc access_net {pin} {
    set block [ord::get_db_block]
    if {![regexp {^(.*)/([^/]+)$} $pin match inst_name term]} {
        return ""
    }
    foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst findITerm $term] ne "NULL"} {
            set net [[$inst findITerm $term] getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                return [$net getName]
            }
        }
    }
    return ""
}

# New global routes for nets at fault. The global router's incremental
# mode routes again the nets whose pins change, so one pin of each is
# disconnected and connected again between its start and its end.
proc reguide {names} {
    global route_adjustments
    set block [ord::get_db_block]
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || ![llength [$net getITerms]]} continue
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
}

# Where the first round stops on a pin without access, or leaves markers,
# the route step ends and runs again in a new session (up to four times,
# ECO_ATTEMPT), in which the nets at fault so far get new global routes
# and lose their wires before the round. Such nets are most often frozen
# nets beside the new cells. At the top's register file (run eco-5) the
# router stopped at u_regfile.cfg_adapter_len[1]_reg/SE, and then left 41
# markers through four rounds in one session, with or without new guides
# for the nets at fault: frozen M2 wires over new flops' M2 obstructions,
# and cut spacing on the new limit nets. A fresh session that gave those 22
# nets new guides first routed clean in three passes. The repair step,
# and the last attempt, reroute every signal net on the kept guides
# instead, which on the top's spine left over a thousand markers in
# eco-4t.
proc route_touched {nets report {faults {}} {last 1}} {
    take_off_ndr
    if {[llength $faults]} {
        reguide $faults
    }
    set rerouted [destroy_wires [lsort -unique [concat $nets $faults]]]
    utl::info FLW 301 "Routing round 1: [llength $rerouted] nets are routed again, [llength $faults] of them at fault\
        in an earlier session."
    set markers [route_round 1 $report 16]
    if {$markers ne "" && $markers == 0} {
        return [list $markers [lsort -unique $rerouted] {}]
    }
    if {$markers eq ""} {
        set found [list [access_net $::access_pin]]
    } else {
        set found [marker_nets $report]
    }
    set found [lsearch -all -inline -not -exact $found ""]
    if {!$last && [llength $found]} {
        return [list $markers [lsort -unique $rerouted] $found]
    }
    set all {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            lappend all [$net getName]
        }
    }
    set rerouted [lsort -unique [concat $rerouted [destroy_wires $all]]]
    utl::info FLW 302 "Routing round 2: round 1 left [expr {$markers eq "" ? "a pin without access" : "$markers markers"}];\
        every signal net ([llength $rerouted]) is routed again on the kept guides."
    set markers [route_round 2 $report 64]
    if {$markers eq ""} {
        utl::error FLW 304 "Detailed routing stopped on a pin without access in both rounds."
    }
    return [list $markers [lsort -unique $rerouted] {}]
}

# A step that leaves router markers is not done: its database is kept
# under another name for a look, and the step fails.
proc check_markers {markers stage} {
    global stage_dir
    if {$markers > 0} {
        write_db $stage_dir/$stage.failed.odb
        utl::error FLW 305 "$stage left $markers routing violations (see $stage_dir/$stage.drc)."
    }
}

# Repair is held to the change. Every cell of the frozen database, and
# every net that the change did not touch, is dont_touch meanwhile, so that
# repair neither resizes nor moves frozen cells nor takes up the frozen
# design's own misses.
#
# A hardened partition stays free. The resizer can neither move nor
# resize it, and a new net into its pins must be buffered there: at the
# top, held partitions left the 16 limit nets into the four engines'
# cfg_spare pins unrepaired, each driven by one INVx1 (run eco-5).
proc hold_frozen {start_cells open_nets} {
    global synth_blackboxes
    set open {}
    foreach name $open_nets {
        dict set open $name 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [[$inst getMaster] getName] ni $synth_blackboxes} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $open [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc release_frozen {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# scan_en's case is lifted for the electrical repair, so that its nets are
# repaired too, as the frozen flow does on its global routes.
#
# A repair that would put a buffer ahead of a frozen cell's pin stops with
# RSZ-3006, since that cell is dont_touch (the top's patch step, on net
# _07032_ at _16113_/A1), and one on a port's net with RSZ-3009
# (s_axil_aresetn). That net is then held as well, and the repair runs
# again on what is left; each net so held is logged.
proc held_repair {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 50} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {{*}$args} message]
        set messages [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set net "NULL"
        if {[regexp {Failed to insert buffer before loads for net (\S+)} "$messages $message" match name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
        } elseif {[regexp {insert_buffer failed on drvr_pin '([^']+)'} "$messages $message" match name]} {
            # A port, or an instance's pin
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL"} {
                set net [$bterm getNet]
            } elseif {[regexp {^(.*)/([^/]+)$} $name match inst_name pin]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
                    set net [[$inst findITerm $pin] getNet]
                }
            }
        } elseif {[regexp {ODB-0373|RSZ-0074} "$messages $message"] && [lindex $args 0] eq "repair_timing"
                  && "-setup" in $args && "-skip_buffering" ni $args} {
            # Setup repair on the late change of run fe-36 rebuffered onto
            # a frozen net (ODB-0373, net6912), and in another round
            # stopped on a global route that misses pins (RSZ-0074, net
            # _11548_), as the frozen flow's change round does. The moves
            # made until then stay, and the repair goes on by sizing and
            # swapping alone.
            utl::warn FLW 323 "[lindex $args 0] stopped on a frozen net or a global route ($message), and runs again without rebuffering."
            lappend args -skip_buffering
            continue
        } else {
            error $message
        }
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            error $message
        }
        $net setDoNotTouch 1
        lappend ::held_nets $net
        utl::warn FLW 318 "[lindex $args 0] would buffer ahead of a frozen pin on net $name: the net is held, and the repair runs again."
    }
    utl::error FLW 319 "[lindex $args 0] stopped on frozen pins 50 times."
}

# A held net whose frozen driver the patch gives new loads is left as it
# is: on run eco-11, net _01730_ of the frozen register
# u_front.u_control.tag_read_reg drove 34 pins at up to 357.6 ps at SS,
# 16 of them new, as one frozen load (_67045_/A) is dont_touch. The new
# loads of such a net are moved behind a buffer of their own at their
# centre, so that the frozen driver keeps its frozen loads and the
# buffer, and the buffer's net is free to repair. Returns the number of
# nets so split.
proc split_held_nets {start_cells} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    foreach net $::held_nets {
        set new {}
        set frozen 0
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $start_cells [$inst getName]]} {
                incr frozen
                continue
            }
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend new [get_pins [string map {[ \\[ ] \\]} $pin_name]]
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        if {!$frozen || ![llength $new]} continue
        set x [expr {$sum_x / [llength $new] / $dbu}]
        set y [expr {$sum_y / [llength $new] / $dbu}]
        set name [$net getName]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $new -location [list $x $y] \
            -buffer_name eco_split_$split -net_name eco_split_${split}_net
        $net setDoNotTouch 1
        utl::info FLW 324 "Held net $name: its [llength $new] new loads moved behind buffer eco_split_$split,\
            its $frozen frozen loads stay."
        incr split
    }
    return $split
}

# Setup is repaired to a margin of its own, so that the reroute and the
# extraction that follow the repair leave the new paths met. Frozen paths
# within the margin stay as they are, since their cells are held: one
# that the patch slows is mended by resizing its cells
# (eco/LEVEL.resize).
set late_setup_margin 10

proc repair_change {start_cells} {
    global late_setup_margin max_utilization hold_margin
    set ::held_nets {}
    unset_case_analysis [get_ports scan_en]
    held_repair repair_design -slew_margin 10 -cap_margin 10
    if {[split_held_nets $start_cells]} {
        held_repair repair_design -slew_margin 10 -cap_margin 10
    }
    set_case_analysis 0 [get_ports scan_en]
    use_slvt 1
    held_repair repair_timing -setup -skip_buffer_removal -setup_margin $late_setup_margin \
        -max_utilization $max_utilization
    use_slvt 0
    use_delay_cells 1
    held_repair repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
    use_delay_cells 0
    foreach net $::held_nets {
        $net setDoNotTouch 0
    }
}

proc write_names {file names} {
    set channel [open $file w]
    puts $channel [join $names \n]
    close $channel
}

# One name a line; empty lines and lines from # on are skipped.
proc read_names {file} {
    set channel [open $file]
    set names {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $channel
    return $names
}

# ============================================================================
# Patch: the changed logic into the final database
# ============================================================================

proc clock_leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set sinks 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKBUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDFH|DFFHQN)} $master]} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc clock_leaf_centre {net} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDFH|DFFHQN)} [[[$iterm getInst] getMaster] getName]]} {
            lassign [[$iterm getInst] getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The database keeps the brackets of a flat name escaped, as its Verilog
# reader stores them, but not those of a port's bit.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc reference_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet [db_name $name]]
            if {$net eq "NULL"} {
                set net [$block findNet $name]
            }
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                utl::error FLW 310 "No port $name in the database."
            }
            set net [$bterm getNet]
        }
        pin {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                utl::error FLW 311 "No cell $name in the database."
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [db_name eco_${name}_$pin]]
                $iterm connect $net
            }
        }
    }
    if {$net eq "NULL"} {
        utl::error FLW 312 "No net for $reference."
    }
    return $net
}

if {$step eq "patch"} {
    read_db $::env(ECO_START)
    set block [ord::get_db_block]
    apply_dont_use
    set_parasitics
    read_timing $::env(ECO_START_SPEF)
    set before [slack_figures before]

    set cells_before [cell_states]
    set channel [open $stage_dir/eco_start.cells w]
    dict for {name state} $cells_before {
        puts $channel [list $name {*}$state]
    }
    close $channel
    set pins_before [net_pins]

    remove_fillers
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -start_incremental

    # Netlist edits
    set added {}
    set clocked {}
    set old_nets {}
    set channel [open $::env(ECO_PATCH)]
    while {[gets $channel line] >= 0} {
        set arguments [lassign $line command]
        switch $command {
            net {
                set name [db_name [lindex $arguments 0]]
                if {[$block findNet $name] ne "NULL"} {
                    utl::error FLW 313 "Net $name is in the database already."
                }
                odb::dbNet_create $block $name
            }
            cell {
                lassign $arguments name master
                set name [db_name $name]
                if {[$block findInst $name] ne "NULL"} {
                    utl::error FLW 314 "Cell $name is in the database already."
                }
                lappend added [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            }
            connect {
                set reference [lassign $arguments name pin]
                set name [db_name $name]
                set iterm [[$block findInst $name] findITerm $pin]
                if {[lindex $reference 0] eq "clock"} {
                    dict set clocked $name [lrange $reference 1 end]
                    continue
                }
                $iterm connect [reference_net $reference]
            }
            endpoint {
                set reference [lassign $arguments name pin]
                set inst [$block findInst [db_name $name]]
                if {$inst eq "NULL"} {
                    utl::error FLW 315 "No cell $name in the database."
                }
                set iterm [$inst findITerm $pin]
                set old [$iterm getNet]
                $iterm disconnect
                if {$old ne "NULL"} {
                    lappend old_nets $old
                }
                $iterm connect [reference_net $reference]
            }
        }
    }
    close $channel

    # Cells that only fed the old logic of the changed endpoints are
    # removed, back to the first cell that still drives a load.
    set removed 0
    while {[llength $old_nets]} {
        set old_nets [lassign $old_nets net]
        if {[$net isSpecial] || [llength [$net getBTerms]]} continue
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} continue
        foreach inst $drivers {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [physical_only [$master getName]]} continue
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {$input ne "NULL" && [$iterm isInputSignal]} {
                    lappend old_nets $input
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
    utl::info FLW 302 "[llength $added] cells added, $removed cells of the old logic removed."

    # Each new cell starts at the mean of the placed cells and ports it
    # connects to, and then at the mean of its neighbours, new ones too.
    # A hardened partition's pins are left out. The top's limit nets reach
    # the pins of all four partitions, which drew the read data's AO21
    # cells 70 um from their registers, to -189.1 ps after routing (run
    # eco-5); repair buffers those nets instead.
    set core [$block getCoreArea]
    set places {}
    foreach inst $added {
        dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] \
                                             [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
    for {set round 0} {$round < 30} {incr round} {
        foreach inst $added {
            set x 0.0
            set y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || [[$neighbour getMaster] getName] in $synth_blackboxes} continue
                    set name [$neighbour getName]
                    if {[dict exists $places $name]} {
                        if {$round == 0} continue
                        lassign [dict get $places $name] px py
                    } else {
                        lassign [$neighbour getLocation] px py
                    }
                    set x [expr {$x + $px}]
                    set y [expr {$y + $py}]
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set x [expr {$x + [$box xMin]}]
                    set y [expr {$y + [$box yMin]}]
                    incr count
                }
            }
            if {$count} {
                dict set places [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
            }
        }
    }
    foreach inst $added {
        lassign [dict get $places [$inst getName]] x y
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }

    # A new register's clock comes from the leaf net of its clock gate or
    # clock root that is nearest to it.
    dict for {name source} $clocked {
        lassign $source kind root
        if {$kind eq "gate"} {
            set gate [$block findInst [db_name $root]]
            if {$gate eq "NULL"} {
                utl::error FLW 316 "No clock gate $root in the database."
            }
            set net [[$gate findITerm GCLK] getNet]
        } else {
            set net [[$block findBTerm $root] getNet]
        }
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set best ""
        set distance 0
        foreach leaf [clock_leaf_nets $net] {
            lassign [clock_leaf_centre $leaf] lx ly
            set span [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $span < $distance} {
                set best $leaf
                set distance $span
            }
        }
        if {$best eq ""} {
            utl::error FLW 317 "No leaf net below $root for $name."
        }
        [$inst findITerm CLK] connect $best
        utl::info FLW 303 "$name clocked from [$best getName], [format %.1f [microns $distance]] um away."
    }

    # An input that the change reads reaches its new loads through a
    # buffer, as the frozen flow buffers every input port: where the port
    # already has a buffer, the new loads take its output, and where it had
    # none (a port that the frozen logic left unread, such as cfg_spare),
    # a buffer is put at the port. Sign-off's port_buffers item failed on
    # eight cfg_spare bits of fe-31's partition without it.
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set new_loads {}
        set port_buffer ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $cells_before [$inst getName]]} {
                lappend new_loads $iterm
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && $port_buffer eq ""} {
                set port_buffer $inst
            }
        }
        if {![llength $new_loads]} continue
        if {$port_buffer ne ""} {
            set output [[$port_buffer findITerm Y] getNet]
        } else {
            set label [string map {[ _ ] _} [$bterm getName]]
            set port_buffer [odb::dbInst_create $block $buffer_master eco_port_$label]
            set output [odb::dbNet_create $block eco_port_${label}_net]
            [$port_buffer findITerm A] connect $net
            [$port_buffer findITerm Y] connect $output
            set box [$bterm getBBox]
            $port_buffer setLocation [$box xMin] [$box yMin]
            $port_buffer setPlacementStatus PLACED
            lappend added $port_buffer
        }
        foreach iterm $new_loads {
            $iterm disconnect
            $iterm connect $output
        }
        utl::info FLW 320 "[$bterm getName]: [llength $new_loads] new loads through [$port_buffer getName]."
    }

    # Frozen cells given a stronger master, where the flat timing across
    # both levels needs it and the partition's timing views hide it
    if {[info exists ::env(ECO_RESIZE)] && $::env(ECO_RESIZE) ne ""} {
        set channel [open $::env(ECO_RESIZE)]
        while {[gets $channel line] >= 0} {
            set line [string trim [regsub {#.*$} $line ""]]
            if {$line eq ""} continue
            lassign $line name master
            set inst [$block findInst $name]
            set new_master [[ord::get_db] findMaster $master]
            if {$inst eq "NULL" || $new_master eq "NULL"} {
                utl::error FLW 321 "Cannot resize $name to $master."
            }
            set old_master [[$inst getMaster] getName]
            $inst swapMaster $new_master
            utl::info FLW 322 "$name resized from $old_master to $master."
        }
        close $channel
    }

    legalize_new $cells_before
    connect_supplies
    global_route -end_incremental

    # A first electrical repair on the new nets' global routes. Timing is
    # repaired only on extracted parasitics (step repair): the global-route
    # estimate times the frozen clock trees from estimated wires, which at
    # the top read 1,125 hold endpoints at up to -83.6 ps that the frozen
    # top's extracted timing does not have.
    estimate_parasitics -global_routing
    global_route -start_incremental
    set held [hold_frozen $cells_before [touched_nets $cells_before $pins_before]]
    set ::held_nets {}
    unset_case_analysis [get_ports scan_en]
    held_repair repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    foreach net $::held_nets {
        $net setDoNotTouch 0
    }
    release_frozen $held
    legalize_new $cells_before
    connect_supplies
    global_route -end_incremental
    set groute [slack_figures groute]

    write_names $stage_dir/1_place.nets [touched_nets $cells_before $pins_before]
    write_figures $stage_dir/1_place.figures [concat $before $groute [list \
        patch_cells_added [llength $added] patch_cells_removed $removed]]
    write_db $stage_dir/1_place.odb
}

# ============================================================================
# Detailed routing of the touched nets
# ============================================================================

# The router runs in a session of its own, since its first pass over the
# die takes about as much memory as a full route of the partition (22 GB).
if {$step eq "route"} {
    read_db $stage_dir/1_place.odb
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set faults_file $stage_dir/1_patch.faults
    set faults [expr {[file exists $faults_file] ? [read_names $faults_file] : {}}]
    set last [expr {$::env(ECO_ATTEMPT) >= 4}]
    lassign [route_touched [read_names $stage_dir/1_place.nets] $stage_dir/1_patch.drc $faults $last] \
        markers rerouted found
    if {[llength $found]} {
        set faults [lsort -unique [concat $faults $found]]
        write_names $faults_file $faults
        utl::error FLW 306 "Routing round 1 of attempt $::env(ECO_ATTEMPT) left\
            [expr {$markers eq "" ? "a pin without access" : "$markers markers"}]; the step runs again with\
            [llength $faults] nets at fault."
    }
    write_names $stage_dir/1_patch.nets $rerouted
    write_figures $stage_dir/1_patch.figures [dict merge [read_figures $stage_dir/1_place.figures] \
        [list patch_drc $markers]]
    check_markers $markers 1_patch
    write_db $stage_dir/1_patch.odb
}

# ============================================================================
# Extraction
# ============================================================================

# Extraction runs in a session of its own, because it drops the router's
# patches from the database, which is therefore not written.
if {$step eq "extract"} {
    read_db $stage_dir/$::env(ECO_STAGE).odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $stage_dir/$::env(ECO_STAGE).spef
}

# ============================================================================
# Repair on extracted parasitics
# ============================================================================

if {$step eq "repair"} {
    read_db $stage_dir/1_patch.odb
    set block [ord::get_db_block]
    apply_dont_use
    set_parasitics
    read_timing $stage_dir/1_patch.spef
    set patched [slack_figures patched]

    set cells_before [cell_states]
    set pins_before [net_pins]
    # The repair builds its buffer trees on the global routes, and those of
    # the patched database miss pins on some nets: on run eco-11, setup
    # repair stopped on net _11548_ (RSZ-0074), went on without
    # rebuffering and left -0.13 ps at
    # u_front.u_pass_buffer.u_row.request_reg. The global routes are
    # therefore made again, with the adjustments of the global route
    # stage, before the repair, as the frozen flow's change round does.
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -congestion_iterations 100
    global_route -start_incremental

    set start_cells {}
    set channel [open $stage_dir/eco_start.cells]
    while {[gets $channel line] >= 0} {
        dict set start_cells [lindex $line 0] 1
    }
    close $channel
    set held [hold_frozen $start_cells [read_names $stage_dir/1_patch.nets]]
    repair_change $start_cells
    release_frozen $held

    legalize_new $cells_before
    connect_supplies
    global_route -end_incremental

    set touched [touched_nets $cells_before $pins_before]
    set markers [dict get [read_figures $stage_dir/1_patch.figures] patch_drc]
    set rerouted {}
    if {[llength $touched]} {
        lassign [route_touched $touched $stage_dir/2_repair.drc] markers rerouted
    }
    write_names $stage_dir/2_repair.nets $rerouted
    write_figures $stage_dir/2_repair.figures [concat $patched [list repair_drc $markers]]
    check_markers $markers 2_repair
    write_db $stage_dir/2_repair.odb
}

# ============================================================================
# Final database, netlist, parasitics and figures
# ============================================================================

if {$step eq "final"} {
    read_db $stage_dir/2_repair.odb
    set block [ord::get_db_block]
    filler_placement $fill_cells
    check_placement -verbose
    connect_supplies

    # The database and the DEF are written ahead of extraction, which drops
    # the router's patches from the database.
    write_db $stage_dir/9_final.odb
    write_def $stage_dir/9_final.def
    write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $stage_dir/9_final.v

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $stage_dir/9_final.spef
    read_timing $stage_dir/9_final.spef
    report_stage 9_final
    set after [slack_figures after]

    # Worst slack at the new registers and the changed endpoints
    set endpoints {}
    set channel [open $::env(ECO_PATCH)]
    while {[gets $channel line] >= 0} {
        lassign $line command name detail
        if {$command eq "endpoint"} {
            lappend endpoints [get_pins [db_name $name]/$detail]
        } elseif {$command eq "cell" && [string match DFF* $detail]} {
            lappend endpoints [get_pins [db_name $name]/D]
        }
    }
    close $channel
    set setup_slack [::tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_max}]]
    set hold_slack [::tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_min}]]
    lappend after changed_setup_ps [format %.1f $setup_slack] changed_hold_ps [format %.1f $hold_slack]

    # Cells against the frozen database
    set start {}
    set channel [open $stage_dir/eco_start.cells]
    while {[gets $channel line] >= 0} {
        dict set start [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    set final [cell_states]
    set added 0
    set moved 0
    set resized 0
    dict for {name state} $final {
        if {![dict exists $start $name]} {
            incr added
            continue
        }
        set old [dict get $start $name]
        if {[lindex $old 0] ne [lindex $state 0]} {
            incr resized
        }
        if {[lrange $old 1 end] ne [lrange $state 1 end]} {
            incr moved
        }
    }
    set removed {}
    dict for {name state} $start {
        if {![dict exists $final $name]} {
            lappend removed [string map {\\[ [ \\] ]} $name]
        }
    }
    write_names $stage_dir/eco_removed.txt $removed
    set rerouted [lsort -unique [concat [read_names $stage_dir/1_patch.nets] [read_names $stage_dir/2_repair.nets]]]

    set figures [dict merge [read_figures $stage_dir/1_patch.figures] [read_figures $stage_dir/2_repair.figures]]
    set summary [list \
        cells_added   $added \
        cells_removed [llength $removed] \
        cells_resized $resized \
        cells_moved   $moved \
        nets_rerouted [llength $rerouted] \
        router_drc    [dict get $figures repair_drc]]
    foreach key {before_setup_ps before_tns_ps before_hold_ps patched_setup_ps patched_hold_ps} {
        lappend summary $key [dict get $figures $key]
    }
    write_figures $stage_dir/eco.figures [concat $summary $after]
}
