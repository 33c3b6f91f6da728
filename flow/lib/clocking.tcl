# ============================================================================
# clocking.tcl: SRAM clock pins on the register tree, clock reports
# ============================================================================

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match fakeram* [$master getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The RTL's gates are the smallest RVT ICG. Each heads a subtree of its
# own, so its drive and setup time bound every enable path behind it.
proc swap_clock_gates {master} {
    set replacement [[ord::get_db] findMaster $master]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $master} {
            $inst swapMaster $replacement
            incr count
        }
    }
    utl::info FLW 63 "Clock gates resized to $master: $count."
}

# Each SRAM clock pin with the net that it leaves.
proc detach_sram_clocks {} {
    set detached {}
    foreach inst [sram_instances] {
        set iterm [$inst findITerm clk]
        lappend detached $iterm [$iterm getNet]
        $iterm disconnect
    }
    utl::info FLW 60 "Detached [expr {[llength $detached] / 2}] SRAM clock pins."
    return $detached
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffers of the tree below a net, through buffers only, that drive
# register clock pins.
proc leaf_buffers {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set registers 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKBUF)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[regexp {^(SDFH|DFFHQN)} $master]} {
                incr registers
            }
        }
        if {$registers} {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves [$iterm getInst]
                }
            }
        }
    }
    return $leaves
}

# The buffer that drives a net, if any.
proc net_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Each SRAM gets a buffer of its own beside its clock pin. The buffer is
# fed from the leaf net nearest the pin or from one of the nets above that
# leaf, whichever brings the SRAM nearest the mean arrival of the
# registers at the slow corner. An SRAM far from any leaf would otherwise
# be clocked up to 250 ps after its registers.
proc hang_sram_clocks {detached clock corner master} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set target [mean_clock_arrival $clock $corner]
    foreach {iterm net} $detached {
        lassign [pin_centre $iterm] x y
        set best ""
        set distance 0
        foreach leaf [leaf_buffers $net] {
            lassign [pin_centre [$leaf findITerm Y]] lx ly
            set d [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $d < $distance} {
                set best $leaf
                set distance $d
            }
        }
        set sram [[$iterm getInst] getName]
        if {$best eq ""} {
            utl::error FLW 61 "No register tree below [$net getName] for $sram."
        }

        set name [regsub -all {[^A-Za-z0-9]+} $sram _]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_clock_buffer_$name]
        set branch [odb::dbNet_create $block sram_clock_$name]
        [$buffer findITerm Y] connect $branch
        $iterm connect $branch
        set side [expr {[lindex [pin_edge [$iterm getInst]] 0] eq "west" ? -1 : 1}]
        $buffer setLocation [expr {$x + $side * round(3.0 * [$block getDbUnitsPerMicron])}] $y
        $buffer setPlacementStatus PLACED
        connect_supplies

        # Candidates from the leaf upwards, each timed with the buffer on it.
        set pin [get_pins "$sram/clk"]
        set choice ""
        set candidate [[$best findITerm A] getNet]
        set level 0
        while {$candidate ne "NULL" && $level < 8} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $candidate
            estimate_parasitics -placement
            set arrival [get_property $pin arrival_max_rise]
            set miss [expr {abs($arrival - $target)}]
            if {$choice eq "" || $miss < [lindex $choice 1]} {
                set choice [list $candidate $miss $arrival]
            }
            set above [net_buffer $candidate]
            if {$above eq "" || $arrival < $target} {
                break
            }
            set candidate [[$above findITerm A] getNet]
            incr level
        }
        lassign $choice candidate miss arrival
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $candidate
        utl::info FLW 62 [format "%s clocked from %s at %.1f ps, registers' mean %.1f ps" $sram \
            [$candidate getName] $arrival $target]
    }
    estimate_parasitics -placement
}

# The registers on port paths, as the timer traces them: those whose data
# pins an input port reaches and those whose outputs reach an output port,
# through combinational cells of any depth. The ports named in skip are
# left out, and the scan ports too unless scan is set. The result is a
# dict from each register's clock pin (an odb iterm) to its side: "in"
# where it only captures from inputs, "out" or "both" otherwise.
proc port_registers {skip {scan 0}} {
    set block [ord::get_db_block]
    set inputs {}
    foreach port [all_inputs] {
        set name [get_name $port]
        if {$name in $skip || (!$scan && [string match scan_* $name])} continue
        lappend inputs $port
    }
    set outputs {}
    foreach port [all_outputs] {
        set name [get_name $port]
        if {$name in $skip || (!$scan && [string match scan_* $name])} continue
        lappend outputs $port
    }
    set sides {}
    foreach {side pins} [list in [get_fanout -from $inputs -endpoints_only -flat] \
                              out [get_fanin -to $outputs -startpoints_only -flat]] {
        foreach pin $pins {
            set full [get_full_name $pin]
            if {![string match */* $full]} continue
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(SDFH|DFFHQN)} [get_property $cell ref_name]]} continue
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL" || $inst eq ""} {
                utl::error FLW 69 "port register [get_full_name $cell] is not in the database"
            }
            set iterm [$inst findITerm CLK]
            if {[dict exists $sides $iterm] && [dict get $sides $iterm] ne $side} {
                dict set sides $iterm both
            } else {
                dict set sides $iterm $side
            }
        }
    }
    return $sides
}

# Port registers clocked well after the mean, such as those at the far end
# of the partition from its clock pin, get a buffer of their own in groups
# of neighbours. It is fed from their leaf net or from a net above it,
# whichever brings the group nearest the mean arrival at the slow corner,
# because the port budgets count from that mean.
proc hang_port_registers {clock corner master skip margin span {scan 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set target [mean_clock_arrival $clock $corner]
    set pass [incr ::port_register_passes]
    set late {}
    foreach iterm [dict keys [port_registers $skip $scan]] {
        set pin [get_pins "[[$iterm getInst] getName]/CLK"]
        if {[get_property $pin arrival_max_rise] > $target + $margin} {
            lappend late $iterm
        }
    }
    set groups 0
    while {[llength $late]} {
        set first [lindex $late 0]
        lassign [pin_centre $first] x0 y0
        set group {}
        set rest {}
        foreach iterm $late {
            lassign [pin_centre $iterm] x y
            if {[$iterm getNet] eq [$first getNet] && abs($x - $x0) + abs($y - $y0) <= $span * $dbu} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set late $rest
        set leaf [[$first getNet] getName]
        set feed [$first getNet]
        set sum_x 0
        set sum_y 0
        set pins {}
        set sum 0.0
        foreach iterm $group {
            lassign [pin_centre $iterm] x y
            incr sum_x $x
            incr sum_y $y
            set pin [get_pins "[[$iterm getInst] getName]/CLK"]
            lappend pins $pin
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        set before [expr {$sum / [llength $pins]}]
        set name port_clock_buffer_${pass}_$groups
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set branch [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $branch
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        connect_supplies
        set input [$buffer findITerm A]
        $input connect $feed

        # Candidates from the leaf upwards, each timed with the buffer on it.
        set choice ""
        set candidate $feed
        set level 0
        while {$candidate ne "NULL" && $level < 8} {
            $input disconnect
            $input connect $candidate
            estimate_parasitics -placement
            set sum 0.0
            foreach pin $pins {
                set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            }
            set arrival [expr {$sum / [llength $pins]}]
            set miss [expr {abs($arrival - $target)}]
            if {$choice eq "" || $miss < [lindex $choice 1]} {
                set choice [list $candidate $miss $arrival]
            }
            set above [net_buffer $candidate]
            if {$above eq "" || $arrival < $target} {
                break
            }
            set candidate [[$above findITerm A] getNet]
            incr level
        }
        # A group that no candidate brings 5 ps nearer stays on its leaf.
        lassign $choice candidate miss arrival
        $input disconnect
        if {$miss > abs($before - $target) - 5.0} {
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $feed
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $branch
            utl::info FLW 68 [format "%d port registers of %s stay at %.1f ps, registers' mean %.1f ps" \
                [llength $group] $leaf $before $target]
            continue
        }
        $input connect $candidate
        utl::info FLW 68 [format "%d port registers of %s clocked from %s at %.1f ps, registers' mean %.1f ps" \
            [llength $group] $leaf [$candidate getName] $arrival $target]
        incr groups
    }
    connect_supplies
    estimate_parasitics -placement
}

# Latency and skew of every clock, and the SRAM clock pins against the
# registers of the same clock.
proc report_clocking {file} {
    sta::redirect_file_begin $file
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    report_clock_latency -digits 1
    sta::redirect_file_end
}

# A clock whose registers are clocked ahead of the reference clock's gets
# buffers at its root, one at a time, until the mean arrivals at the slow
# corner are within half a buffer of each other.
proc balance_clock {clock reference corner master} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]

    # The buffers stand at the tree's root buffer, because a clock pin can
    # lie over the channel or a partition, where no cell can be placed.
    foreach iterm [[$port getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] x y
    }
    for {set stage 0} {$stage < 40} {incr stage} {
        set early [expr {[mean_clock_arrival $reference $corner] - [mean_clock_arrival $clock $corner]}]
        if {$stage == 0} {
            set step 0
        }
        if {$early <= $step / 2} {
            break
        }
        set before [mean_clock_arrival $clock $corner]
        insert_buffer -buffer_cell $master -net [get_nets [[$port getNet] getName]] \
            -location [list [microns $x] [microns $y]] -buffer_name ${clock}_balance_$stage \
            -net_name ${clock}_balance_$stage
        estimate_parasitics -placement
        set step [expr {[mean_clock_arrival $clock $corner] - $before}]
    }
    utl::info FLW 64 [format "%s balanced to %s with %d buffers, %.1f ps apart" $clock $reference $stage \
        [expr {[mean_clock_arrival $reference $corner] - [mean_clock_arrival $clock $corner]}]]
}

# The mean insertion delay of a hardened block at the slow corner, from
# the clock tree path arcs of its own Liberty view.
proc block_insertion {master} {
    foreach lib $::env(EXTRA_LIBS_SS) {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        if {![string match "*cell (\"$master\")*" $text] && ![string match "*cell(\"$master\")*" $text]} continue
        set start [string first {pin("clk")} $text]
        set section [string range $text $start [string first {pin(} $text [expr {$start + 5}]]]
        set values {}
        foreach type {min_clock_tree_path max_clock_tree_path} {
            regexp "$type;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)" $section -> value
            lappend values $value
        }
        return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
    utl::error FLW 66 "No slow Liberty view of $master."
}

# The tree builder allows for a hardened block's insertion delay only
# roughly. Each block whose registers would be clocked ahead of the top's
# mean gets buffers ahead of its clock pin, one at a time, until its pin
# arrival plus its insertion delay is within half a buffer of that mean.
proc balance_blocks {clock corner master} {
    set target [mean_clock_arrival $clock $corner]
    foreach inst [[ord::get_db_block] getInsts] {
        set block_master [$inst getMaster]
        if {![$block_master isBlock] || [string match fakeram* [$block_master getName]]} continue
        set insertion [block_insertion [$block_master getName]]
        set pin [get_pins "[$inst getName]/clk"]
        lassign [pin_centre [$inst findITerm clk]] x y
        set step 0.0
        for {set stage 0} {$stage < 24} {incr stage} {
            set before [get_property $pin arrival_max_rise]
            if {$target - $before - $insertion <= $step / 2} break
            set name [$inst getName]_clock_delay_$stage
            insert_buffer -buffer_cell $master -load_pins $pin -location [list [microns $x] [microns $y]] \
                -buffer_name $name -net_name ${name}_net
            estimate_parasitics -placement
            set step [expr {[get_property $pin arrival_max_rise] - $before}]
        }
        utl::info FLW 66 [format "%s clocked with %d buffers, registers at %.1f ps against %.1f ps" \
            [$inst getName] $stage [expr {[get_property $pin arrival_max_rise] + $insertion}] $target]
    }
}
