# ============================================================================
# eco.tcl: ccs_top change round on the final database
# ============================================================================

# ============================================================================
# Crossing skew
# ============================================================================

# The tree step pads aclk's root to meet clk at the crossing registers on
# placement estimates. On the extracted wires of run top-43 aclk's 46
# crossing registers stood 45.3 ps after clk's 617 at SS, about two pads,
# so pads come off the root again while those registers are late by more
# than half a pad at SS and late at every corner. The proc keeps its
# names apart from the round's globals (run top-45 lost the round's cell
# states to a loop variable here).
proc crossing_registers {clock reference} {
    set own {}
    set theirs {}
    foreach {from to} [list $clock $reference $reference $clock] {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach capture [lmap path $paths {get_full_name [get_property $path endpoint]}] {
            set pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_pins $capture]]]/CLK]
            if {$pin eq ""} continue
            dict set [expr {$to eq $clock ? "own" : "theirs"}] [get_full_name $pin] 1
            foreach launch [get_fanin -to [get_pins $capture] -startpoints_only -flat] {
                set cell [get_cells -quiet -of_objects $launch]
                set pin [expr {$cell eq "" ? "" : [get_pins -quiet [get_full_name $cell]/CLK]}]
                if {$pin eq "" || [get_property [get_property $pin clocks] full_name] ne $from} continue
                dict set [expr {$from eq $clock ? "own" : "theirs"}] [get_full_name $pin] 1
            }
        }
    }
    return [list $own $theirs]
}

# Mean latency of the clock's own crossing registers less the reference
# clock's, in ps at each corner
proc crossing_lateness {clock reference own theirs} {
    set latencies [::clock_arrival::latencies]
    set means {}
    foreach {name pins} [list $clock $own $reference $theirs] {
        set sums {}
        set counts {}
        dict for {pin corners} [dict get $latencies $name] {
            if {![dict exists $pins [get_full_name $pin]]} continue
            dict for {corner time} $corners {
                if {![dict exists $sums $corner]} {
                    dict set sums $corner 0.0
                }
                dict incr counts $corner
                dict set sums $corner [expr {[dict get $sums $corner] + $time}]
            }
        }
        dict for {corner sum} $sums {
            dict set means $name $corner [expr {1e12 * $sum / [dict get $counts $corner]}]
        }
    }
    set lateness {}
    dict for {corner mean} [dict get $means $clock] {
        dict set lateness $corner [expr {$mean - [dict get $means $reference $corner]}]
    }
    return $lateness
}

proc rebalance_crossings {clock reference} {
    lassign [crossing_registers $clock $reference] own theirs
    set root [get_pins ${clock}_root/A]
    set removed 0
    while {$removed < 4} {
        set lateness [crossing_lateness $clock $reference $own $theirs]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $root] -filter "direction == output"]
        set pad [get_cells -quiet -of_objects $driver]
        if {$pad eq "" || ![string match *_pad_* [get_full_name $pad]]} break
        set step [expr {[get_property $root arrival_max_rise] - \
            [get_property [get_pins [get_full_name $pad]/A] arrival_max_rise]}]
        utl::info FLW 96 [format "%s crossing registers late by %s; pad step %.1f ps" $clock \
            [join [lmap {corner late} $lateness {format "%.1f ps at %s" $late $corner}] ", "] $step]
        if {[dict get $lateness ss] <= $step / 2 || [tcl::mathfunc::min {*}[dict values $lateness]] <= 0} break
        remove_buffers $pad
        incr removed
    }
    utl::info FLW 99 [format "%s: %d pads off the root at %d and %d crossing registers" $clock $removed \
        [dict size $own] [dict size $theirs]]
}


# ============================================================================
# Clock pins: early port registers and slew at the leaves
# ============================================================================

# Each register's clock latency as sign-off measures it: at the slow
# corner, without the SDC's derates. A pin's arrival_max_rise carries the
# late derate (1.05), so against the mean it reads about 25 ps late: in
# run top-48 u_stream_port.m_axis_tdata[141]_reg, behind the stream
# port's head gate, had an arrival of 506.0 ps against a mean of
# 523.3 ps, and sign-off read its latency as 475.0 ps, 48.3 ps ahead of
# the mean (limit 45.45 ps, 29 of 938 port registers over).
proc latency_ss {} {
    set latency {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            dict set latency [get_full_name $pin] [expr {1e12 * [dict get $corners ss]}]
        }
    }
    return $latency
}

# Port registers of clk more than 30 ps ahead of the mean are clocked
# later. The reroute that follows moves clock arrivals by up to about
# 15 ps, which the bound leaves of the limit. In run top-48 they were 119
# port registers on the leaves of four clock taps, one of them behind the
# stream port's head gate, 33 to 48 ps ahead.
# A leaf net most of whose registers are such early port registers gets a
# pad buffer ahead of its driver, so that the leaf keeps its wires; each
# register still ahead by more than the bound then gets a clock buffer of
# its own in front of its clock pin, as the partition's round gives its
# early port registers.
set early_bound 30.0
set mean [mean_clock_arrival clk ss]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clk_port_registers {}
foreach iterm [dict keys [port_registers {clk aclk scan_en} 1]] {
    set pin [get_pins "[[$iterm getInst] getName]/CLK"]
    if {[get_property [get_property $pin clocks] full_name] eq "clk"} {
        lappend clk_port_registers $iterm
    }
}
proc early_registers {iterms mean bound} {
    set latency [latency_ss]
    set early {}
    foreach iterm $iterms {
        set key [get_full_name [get_pins "[[$iterm getInst] getName]/CLK"]]
        if {[dict exists $latency $key] && [dict get $latency $key] < $mean - $bound} {
            dict set early $iterm [dict get $latency $key]
        }
    }
    return $early
}
set by_leaf {}
dict for {iterm value} [early_registers $clk_port_registers $mean $early_bound] {
    dict lappend by_leaf [[$iterm getNet] getName] $iterm
}
set leaf_pads 0
dict for {name iterms} $by_leaf {
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    set registers 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        } elseif {[regexp {^(SDFH|DFFHQN)} [[[$other getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || 2 * [llength $iterms] <= $registers} continue
    lassign [[$driver findITerm A] getAvgXY] found x y
    set label [string map {\\ {} / _ . _ [ _ ] _} [$driver getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "[$driver getName]/A"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name early_leaf_$label -net_name early_leaf_${label}_net
    utl::info FLW 76 [format "%s: pad ahead of the leaf driver, %d of its %d registers early port registers" \
        $name [llength $iterms] $registers]
    incr leaf_pads
}
set early 0
dict for {iterm value} [early_registers $clk_port_registers $mean $early_bound] {
    set name [[$iterm getInst] getName]
    set label [string map {\\ {} / _ . _ [ _ ] _} $name]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "$name/CLK"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name early_clock_$label -net_name early_clock_${label}_net
    utl::info FLW 76 [format "%s clocked later: latency %.1f ps against a mean of %.1f ps" $name $value $mean]
    incr early
}
utl::info FLW 78 "Early port registers of clk: $leaf_pads pads ahead of leaf drivers, $early registers clocked later one by one."

# Sign-off holds clock pins to 60 ps of slew at TT. In run top-48 the
# leaf net clknet_4_15__leaf_aclk_root_net ran 67 um down the channel
# from its BUFx12 to three of its eight registers
# (u_regfile.write_word[0..2]_reg), which read 70 to 73 ps at SS on the
# flow's extracted wires and 66.3 ps at TT at sign-off. A stronger driver
# does not mend it: on top-48's final database a BUFx24 left 65.2 ps. So
# the registers of a leaf net whose clock pins read more than 55 ps at
# SS move to a copy of the leaf's driver, placed at their centre and fed
# from the driver's own input net, so that they stay at the same depth
# of the tree.
set clock_slew_target 55.0
set far {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq "" || [get_property $pin slew_max] <= $clock_slew_target} continue
    set iterm [$inst findITerm CLK]
    dict lappend far [[$iterm getNet] getName] $iterm
    utl::info FLW 79 [format "%s: %.1f ps of clock slew" [get_full_name $pin] [get_property $pin slew_max]]
}
set split 0
dict for {name iterms} $far {
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set feed [[$driver findITerm A] getNet]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [pin_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set copy_name [$driver getName]_far_$split
    set copy [odb::dbInst_create [ord::get_db_block] [$driver getMaster] $copy_name]
    set branch [odb::dbNet_create [ord::get_db_block] ${copy_name}_net]
    $branch setSigType CLOCK
    [$copy findITerm Y] connect $branch
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
    }
    [$copy findITerm A] connect $feed
    $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $copy setPlacementStatus PLACED
    connect_supplies
    utl::info FLW 79 "$name: [llength $iterms] registers moved to $copy_name, a copy of [$driver getName]"
    incr split
}
utl::info FLW 79 "$split clock leaf nets split for slew."

# The crossings are balanced on the clock tree as this section leaves it.
foreach {clock reference} $balanced_clocks {
    rebalance_crossings $clock $reference
}

# ============================================================================
# Slew
# ============================================================================

# Slew and capacitance on the extracted wires first. Run top-26 left 61
# pins over the slew limit at SS after repair on the global routes (worst
# at an output port buffer's input, 566 ps). The scan enable's case is
# lifted, as at global routing, so that its nets are repaired too.
unset_case_analysis [get_ports scan_en]
# repair_design judges a net on its own estimate of the wire, so it left
# long nets up the channel that the routes then made worse: in run top-28
# output784/A stood at 316 ps on the routed wires before the round and at
# 416 ps after it, driven over 151 um by a BUFx2 repeater (wire15604),
# and output786/A at 336 ps was not repaired at all. So first, while every
# net still has its extracted wires, each pin over 85% of the 320 ps limit
# has its net's driver made a step stronger, when the driver is a buffer or
# an inverter, up to four steps. A resized driver keeps its net and wires,
# so each step is timed on the same wires. repair_design follows for the
# rest. A target of 70% over six steps (run top-31) resized twice as many
# drivers and gave more misses, not fewer.
set slew_target 272
set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc slew_pins {target} {
    set_max_transition $target [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition 320 [current_design]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] && $name ni $pins} {
            # The SRAMs' views set no slew limit on their pins, so the
            # design's limit would reach them here alone. The partitions'
            # views set one on their data inputs (160 ps), which binds here
            # below the design's, and those pins are taken like a cell's.
            set pin [get_pins -quiet $name]
            set master [expr {$pin eq "" ? "" : [get_property [get_cells -of_objects $pin] ref_name]}]
            if {[string match *_ASAP7_75t_* $master] || $master eq "fold_engine"} {
                lappend pins $name
            }
        }
    }
    return $pins
}
proc stronger {master ladders} {
    if {![regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> base flavour]} {
        return ""
    }
    foreach ladder $ladders {
        set index [lsearch -exact $ladder $base]
        if {$index >= 0 && $index + 1 < [llength $ladder]} {
            return [lindex $ladder [expr {$index + 1}]]$flavour
        }
    }
    return ""
}
set strengthened 0
for {set round 0} {$round < 4} {incr round} {
    set pins [slew_pins $slew_target]
    utl::info FLW 90 "Slew round $round: [llength $pins] pins over $slew_target ps on the extracted wires."
    set done {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_full_name $net] in $done} continue
        lappend done [get_full_name $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set next [stronger $master $ladders]
        if {$next eq ""} continue
        set slew [get_property $pin slew_max]
        replace_cell $cell $next
        utl::info FLW 91 [format "%s: %s from %s to %s (%.0f ps at %s)" [get_full_name $net] \
            [get_full_name $cell] $master $next $slew $name]
        incr strengthened
    }
}
# A pin still over the limit sits at the end of a wire whose resistance
# the driver cannot overcome (run top-28's dry run of this round:
# output772/A at 442 ps behind a BUFx6f), so it gets a repeater half-way
# along. The round then routes every net again, which raised the slew of
# the channel's long single-load nets by up to 37% in run top-32: the
# input buffers input204 and input182 (BUFx2) and the repeater place9136
# (BUFx6f) each drive one load about 150 um down the channel, and their
# loads went from 267, 271 and 319 ps to 366, 337 and 347 ps. So a pin
# that is its net's only load gets the repeater from 75% of the limit.
# In run top-33 the reroute took output768/A, 153 um from its BUFx3
# driver, from 206 ps to 375 ps, with the whole net on M3 after it, so a
# single load 100 um or more from its driver gets the repeater from 50%.
# Those long loads under 75% get the repeater only where the pin has
# 200 ps of setup slack or more: in run top-34, without that guard, the
# repeater on the 31 fF wire from u_eng2/rec_valid to place9443/A, which
# had 107.5 ps of slack on the wires before the round, took the path to
# u_packer.occupancy[9]_reg to -28.2 ps. The same guard on the loads over
# 75% (run top-35) left place7891/A at 323.7 ps after the reroute, whose
# repeater top-33 had placed without a setup miss.
# A net with several loads gets one only over the limit: in run top-31, a
# threshold of 85% put repeaters half-way to one load of 96-load nets
# (slew_repeater__13671__B215553 of place8723), and the repeater's input
# wire cost 183 ps of setup and broke the limit itself at FF.
# Only a load pin takes a repeater. A driver's own output pin over the
# limit is left to the stronger drivers above and to repair_design: given
# an output pin, insert_buffer moved the driver onto the new net beside
# the repeater's output and left the repeater's input undriven (runs
# top-31 and top-32, 33 and 13 such pins, for example _13326_/Y).
# Where a pin is, from its own shapes. A cell's origin would do for a
# standard cell but not for a partition's pin: in run top-36 the origin
# of u_eng2 (2.2, 2.2) stood for u_eng2/rec_data[115] at (114.3, 177.0),
# so the repeater of _13067_/B1 was aimed inside the partition, legalized
# 45 um away beside it, and left 356 ps at its load.
proc pin_xy {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        utl::error FLW 95 "Pin [get_full_name $pin] has no shapes."
    }
    return [list $x $y]
}

# A load that lies alone at the far end of a net with a few loads, 80 um
# or more from the driver and 50 um or more from every other load, sits at
# the end of a long wire of its own as a single load does, and the reroute
# raises its slew alike: in run top-41, _10233_/A, 98 um from its driver
# u_regfile.s_axil_awready_reg and 113 um from the net's other load
# (write_word[9]_reg/SI, beside the driver), read 348 ps at sign-off after
# the reroute. Such a load is taken like a single load. Nets with more
# loads are left to the limit, for the reason given below.
proc far_alone {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $loads] < 2 || [llength $loads] > 4 || [llength $driver] != 1} {
        return 0
    }
    lassign [pin_xy $driver] x0 y0
    lassign [pin_xy $pin] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) < 80 * $dbu} {
        return 0
    }
    foreach load $loads {
        if {[get_full_name $load] eq [get_full_name $pin]} continue
        lassign [pin_xy $load] x y
        if {abs($x1 - $x) + abs($y1 - $y) < 50 * $dbu} {
            return 0
        }
    }
    return 1
}

proc repeater_pins {} {
    set pins {}
    foreach name [slew_pins 320] {
        if {[get_property [get_pins $name] direction] eq "input"} {
            lappend pins $name
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set long [slew_pins 160]
    foreach name [slew_pins 240] {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input" || $name in $pins} continue
        set net [get_nets -of_objects $pin]
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {[llength $loads] == 1 || [far_alone $pin]} {
            lappend pins $name
        }
    }
    foreach name $long {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input" || $name in $pins} continue
        if {[get_property $pin slack_max] < 200} continue
        set net [get_nets -of_objects $pin]
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        if {[llength $loads] != 1} {
            if {[far_alone $pin]} {
                lappend pins $name
            }
            continue
        }
        lassign [pin_xy $driver] x0 y0
        lassign [pin_xy $pin] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) >= 100 * $dbu} {
            lappend pins $name
        }
    }
    return $pins
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set repeated 0
foreach name [repeater_pins] {
    set pin [get_pins $name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    lassign [pin_xy $driver] x0 y0
    lassign [pin_xy $pin] x1 y1
    set label [string map {\\ {} / _ . _ [ _ ] _} $name]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $pin \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -buffer_name slew_repeater_$label -net_name slew_repeater_${label}_net
    utl::info FLW 91 [format "%s: repeater at (%.1f, %.1f)" $name [expr {($x0 + $x1) / 2.0 / $dbu}] \
        [expr {($y0 + $y1) / 2.0 / $dbu}]]
    incr repeated
}
# A net whose loads lie within 20 um of each other, 100 um or more from
# its driver, is one long wire with a knot of loads at its end, and the
# reroute raises its slew as much as a single load's: in run top-39,
# wire8802 (BUFx12) drove _15482_/A and place11012/A, 7 um apart and
# 155 um down the channel, which read 337 ps at sign-off after the
# reroute. Such a net gets one repeater half-way, which drives the whole
# knot, from 75% of the limit as a single load does.
set knots 0
set done {}
foreach name [slew_pins 240] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] in $done} continue
    lappend done [get_full_name $net]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $loads] < 2 || [llength $driver] != 1} continue
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [pin_xy $load] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set x1 [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set y1 [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    lassign [pin_xy $driver] x0 y0
    if {$span > 20 * $dbu || abs($x1 - $x0) + abs($y1 - $y0) < 100 * $dbu} continue
    set label [string map {\\ {} / _ . _ [ _ ] _} [get_full_name $net]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $loads \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -buffer_name knot_repeater_$label -net_name knot_repeater_${label}_net
    utl::info FLW 91 [format "%s: repeater for %d loads at (%.1f, %.1f)" [get_full_name $net] [llength $loads] \
        [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    incr knots
}
utl::info FLW 92 "Slew: $strengthened drivers made stronger, $repeated repeaters and $knots knot repeaters added on the extracted wires."
# Every signal net keeps one driver and a driven net keeps its driver.
set broken 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set drivers [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers }
    }
    if {$drivers > 1 || ($drivers == 0 && [llength [$net getITerms]] > 0)} {
        utl::warn FLW 93 "Net [$net getName] has $drivers drivers."
        incr broken
    }
}
if {$broken} {
    utl::error FLW 94 "The slew repair left $broken nets with no driver or with several."
}
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Repair of the last setup and hold misses on extracted parasitics.
# As in the partition's round, a net whose global route misses a pin
# (RSZ-0074) ends the repair, which then goes on without rebuffering.
use_slvt 1
if {[catch {repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin \
        -max_utilization $max_utilization} message]} {
    if {![string match *RSZ-0074* $message]} {
        error $message
    }
    utl::warn FLW 77 "Setup repair stopped on a global route ($message), and runs again without rebuffering."
    repair_timing -setup -skip_buffer_removal -skip_buffering -setup_margin $setup_margin \
        -max_utilization $max_utilization
}
use_slvt 0
# The round routes every net again after it, and the clock nets with them.
# In run top-40 hold repair here reached +10.0 ps at its margin of 10 ps,
# and sign-off read -2.1 ps at FF on the routed result (u_counters.count
# [516]_reg to u_regfile.s_axil_rdata[4]_reg, clk to aclk): the two
# clocks' trees are separate, and their new wires moved the skew between
# them by 12 ps. Both misses were such crossings. Run top-42 doubled the
# margin for every path: 2,238 hold buffers, three of them (97 ps at SS)
# on the register file's read data ahead of s_axil_rdata[18]_reg, which
# the late change's gate there then took to -16.7 ps of setup (run
# eco-8). So only the crossings between clk and aclk get 10 ps more, as
# hold uncertainty between the two clocks for this repair alone.
# The SDC's hold uncertainty, which the two lines below raise
set hold_uncertainty    8
set crossing_hold_extra 10
set_clock_uncertainty -hold [expr {$hold_uncertainty + $crossing_hold_extra}] -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $crossing_hold_extra}] -from [get_clocks aclk] -to [get_clocks clk]
use_delay_cells 1
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
use_delay_cells 0
unset_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks aclk]
unset_clock_uncertainty -hold -from [get_clocks aclk] -to [get_clocks clk]
