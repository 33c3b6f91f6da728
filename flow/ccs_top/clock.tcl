# ============================================================================
# clock.tcl: top clock trunk along the spine, taps and balancing
# ============================================================================

# ============================================================================
# Procedures
# ============================================================================

# A clock buffer at a point in um, driving a new net of its own.
proc trunk_buffer {name input x y} {
    global clock_buffer
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    return $output
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Buffers go ahead of a branch's clock pin until the mean late arrival of
# its registers is within half a buffer of the target. The step of one
# buffer is measured as they go in, and the rest of the count is then
# inserted at once.
proc pad_branch {pin registers target master} {
    set name [get_full_name $pin]
    set prefix [regsub -all {[^A-Za-z0-9]+} [file dirname $name] _]
    lassign [[[ord::get_db_block] findInst [file dirname $name]] getLocation] x y
    set location [list [microns $x] [microns $y]]
    set step 0.0
    set count 0
    while {$count < 40} {
        set before [mean_arrival $registers]
        set early [expr {$target - $before}]
        if {$early <= $step / 2 || ($step == 0.0 && $early <= 5.0)} break
        set batch [expr {$step > 0.0 ? max(1, int(round($early / $step))) : 1}]
        for {set i 0} {$i < $batch} {incr i} {
            insert_buffer -buffer_cell $master -load_pins $pin -location $location \
                -buffer_name ${prefix}_pad_$count -net_name ${prefix}_pad_${count}_net
            incr count
        }
        estimate_parasitics -placement
        set step [expr {([mean_arrival $registers] - $before) / $batch}]
    }
    return $count
}

# Pad buffers come off again while the branch is late by more than half
# a step, because a branch can overshoot once its neighbours are padded.
proc trim_branch {pin registers target step} {
    set removed 0
    while {[mean_arrival $registers] - $target > $step / 2} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {![string match *_pad_* [get_full_name $cell]]} break
        remove_buffers $cell
        estimate_parasitics -placement
        incr removed
    }
    return $removed
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A path through points that starts and ends near a given point. The
# points are first taken in order of angle around their centre, which for
# the spine runs out along one side and back along the other. That loop is
# shortened by reversing segments (2-opt) until no reversal helps, and is
# then opened at the edge whose ends lie nearest the given point, so that
# the scan ports' wires stay short.
proc loop_path {start points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centre_x [expr {$sum_x / [llength $points]}]
    set centre_y [expr {$sum_y / [llength $points]}]
    set keyed {}
    foreach point $points {
        lappend keyed [list [expr {atan2([lindex $point 1] - $centre_y, [lindex $point 0] - $centre_x)}] $point]
    }
    set loop {}
    foreach item [lsort -real -index 0 $keyed] {
        lappend loop [lindex $item 1]
    }

    set count [llength $loop]
    for {set pass 0} {$pass < 100} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                set a [lindex $loop $i]
                set b [lindex $loop [expr {$i + 1}]]
                set c [lindex $loop $j]
                set d [lindex $loop [expr {($j + 1) % $count}]]
                if {[manhattan $a $c] + [manhattan $b $d] < [manhattan $a $b] + [manhattan $c $d]} {
                    set loop [concat [lrange $loop 0 $i] [lreverse [lrange $loop [expr {$i + 1}] $j]] \
                        [lrange $loop [expr {$j + 1}] end]]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }

    set cut 0
    set best ""
    for {set k 0} {$k < $count} {incr k} {
        set a [lindex $loop $k]
        set b [lindex $loop [expr {($k + 1) % $count}]]
        set cost [expr {[manhattan $start $a] + [manhattan $start $b]}]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set cut [expr {($k + 1) % $count}]
        }
    }
    return [concat [lrange $loop $cut end] [lrange $loop 0 [expr {$cut - 1}]]]
}

# Each top chain runs as a loop through its clock leaves from the foot of
# the channel, so that both of its ends lie near its north pins and no
# scan wire crosses the die. Flops of one leaf stay neighbours, nearest
# first.
proc restitch_towards_pins {chains foot} {
    set block [ord::get_db_block]
    foreach {chain in_port out_port} $chains {
        set flops [chain_flops $out_port]
        set groups {}
        foreach inst $flops {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }

        set pin [list {*}[lmap value $foot {expr {round($value * [$block getDbUnitsPerMicron])}}] {}]
        set points {}
        dict for {leaf insts} $groups {
            set sum_x 0
            set sum_y 0
            foreach inst $insts {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            lappend points [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $leaf]
        }
        set here [lrange $pin 0 1]
        set order {}
        foreach point [loop_path $pin $points] {
            set left {}
            foreach inst [dict get $groups [lindex $point 2]] {
                dict set left $inst [$inst getLocation]
            }
            while {[dict size $left]} {
                set inst [nearest $here $left]
                lappend order $inst
                set here [dict get $left $inst]
                dict unset left $inst
            }
        }

        set previous [port_side_net [$block findBTerm $in_port]]
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        connect_chain_output [$block findBTerm $out_port] $previous

        # The port buffers follow the chain's ends.
        foreach {port direction inst} [list $in_port input [lindex $order 0] $out_port output [lindex $order end]] {
            set buffer [port_buffer [[$block findBTerm $port] getNet] $direction]
            if {$buffer ne ""} {
                lassign [$inst getLocation] x y
                $buffer setLocation $x $y
            }
        }
        lassign [[lindex $order 0] getLocation] first_x first_y
        lassign [[lindex $order end] getLocation] last_x last_y
        utl::info FLW 14 [format "Chain %s: %d flops from %.1f, %.1f to %.1f, %.1f um" $chain [llength $order] \
            [microns $first_x] [microns $first_y] [microns $last_x] [microns $last_y]]
    }
}

# ============================================================================
# Sinks
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of the registers that they exchange data with, so their clock
# pins leave the net until the register tree exists.
set sram_clocks [detach_sram_clocks]
swap_clock_gates $clock_gate_cell

set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
set registers {}
set gates {}
set blocks {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocks $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $iterm
    } else {
        lappend registers $iterm
    }
}

# ============================================================================
# Spine and east column
# ============================================================================

set lows {}
set highs {}
set easts {}
foreach iterm $blocks {
    set box [[$iterm getInst] getBBox]
    lappend easts [microns [$box xMax]]
    if {[microns [$box yMin]] < [microns [[$block getCoreArea] yMin]] + 1.0} {
        lappend lows [microns [$box yMax]]
    } else {
        lappend highs [microns [$box yMin]]
    }
}
set spine_bottom [tcl::mathfunc::max {*}$lows]
set spine_top    [tcl::mathfunc::min {*}$highs]
set column_west  [tcl::mathfunc::max {*}$easts]
set core_west    [microns [[$block getCoreArea] xMin]]
lassign [pin_centre [lindex [[$block findBTerm clk] getBPins] 0]] root_x
set root_x [microns $root_x]
set root_y [expr {($spine_bottom + $spine_top) / 2}]

# ============================================================================
# Taps
# ============================================================================

# Registers are grouped in squares of one tap pitch, the spine in a single
# row of them, separately for the root and for each clock gate, and each
# group gets a tap buffer of its own, as does each partition. The gates
# hang on the trunk. Every branch below the trunk or a gate can then be
# delayed alone, and the tree builder sees no register group wider than a
# tap pitch (left to itself, it put one leaf buffer 85 um from some of its
# registers).
proc tap_key {source x y} {
    global spine_top spine_bottom tap_pitch core_west late_registers
    if {$y >= $spine_top} {
        set row [expr {1 + int(($y - $spine_top) / $tap_pitch)}]
    } elseif {$y < $spine_bottom} {
        set row [expr {-1 - int(($spine_bottom - $y) / $tap_pitch)}]
    } else {
        set row 0
    }
    return [list $source [expr {int(($x - $core_west) / $tap_pitch)}] $row]
}

set bins {}
foreach iterm $registers {
    lassign [pin_centre $iterm] x y
    set key [tap_key [$root_net getName] [microns $x] [microns $y]]
    foreach {pattern lateness} $late_registers {
        if {[string match $pattern [[$iterm getInst] getName]]} {
            set key [list [$root_net getName] $pattern]
        }
    }
    dict lappend bins $key [list [microns $x] [microns $y] $iterm]
}
foreach iterm $gates {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    foreach sink [$gated getITerms] {
        if {[$sink isInputSignal]} {
            lassign [pin_centre $sink] x y
            dict lappend bins [tap_key [$gated getName] [microns $x] [microns $y]] [list [microns $x] [microns $y] $sink]
        }
    }
}

# Each branch: its name, place, the sinks that it drives, the register
# clock pins below it, its kind, its lateness and the net that feeds it
# (the trunk where none is given).
set taps {}
set index 0
dict for {key members} $bins {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set sinks [lmap member $members {lindex $member 2}]
    set below [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set source [lindex $key 0]
    set lateness [expr {[dict exists $late_registers [lindex $key 1]] ? [dict get $late_registers [lindex $key 1]] : 0.0}]
    lappend taps [list clock_tap_$index [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] \
        $sinks $below register $lateness [expr {$source eq [$root_net getName] ? "" : $source}]]
    incr index
}
foreach iterm $blocks {
    lassign [pin_centre $iterm] x y
    set y [expr {min(max([microns $y], $spine_bottom + 1.5), $spine_top - 1.5)}]
    lappend taps [list clock_tap_$index [microns $x] $y [list $iterm] {} block 0.0 ""]
    incr index
}

# Each SRAM is a branch of the register tree, with a buffer beside its
# clock pin, and is delayed like the others to the registers' arrival.
foreach {iterm net} $sram_clocks {
    lassign [pin_centre $iterm] x y
    set side [expr {[lindex [pin_edge [$iterm getInst]] 0] eq "west" ? -3.0 : 3.0}]
    set name sram_clock_buffer_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
    set pin [get_pins [[$iterm getInst] getName]/clk]
    lappend taps [list $name [expr {[microns $x] + $side}] [microns $y] [list $iterm] [list $pin] sram 0.0 ""]
}

# ============================================================================
# Trunk
# ============================================================================

# The root buffer stands in the spine below the channel that brings the
# clock from its north pin. Arms of buffers run west and east along the
# middle of the spine, and from the east end north and south through the
# column between the packer SRAMs, one buffer per arm pitch at most.
set west_end $root_x
set east_end $root_x
set column_sum 0.0
set column_count 0
set north_end $root_y
set south_end $root_y
foreach tap $taps {
    lassign $tap name x y
    set west_end [expr {min($west_end, $x)}]
    if {$x > $column_west} {
        set column_sum [expr {$column_sum + $x}]
        incr column_count
        set north_end [expr {max($north_end, $y)}]
        set south_end [expr {min($south_end, $y)}]
    } else {
        set east_end [expr {max($east_end, $x)}]
    }
}
if {$column_count} {
    set east_end [expr {$column_sum / $column_count}]
}

set root [trunk_buffer clock_trunk_root $root_net $root_x $root_y]
set nodes [list [list $root_x $root_y $root]]
foreach {arm from_x from_y to_x to_y} [list \
        west  $root_x   $root_y $west_end $root_y \
        east  $root_x   $root_y $east_end $root_y \
        north $east_end $root_y $east_end $north_end \
        south $east_end $root_y $east_end $south_end] {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {int(ceil($length / $arm_pitch - 1e-6))}]
    if {$arm in {north south}} {
        set input $east_net
    } else {
        set input $root
    }
    for {set k 1} {$k <= $count} {incr k} {
        set x [expr {$from_x + ($to_x - $from_x) * $k / $count}]
        set y [expr {$from_y + ($to_y - $from_y) * $k / $count}]
        set input [trunk_buffer clock_trunk_${arm}_$k $input $x $y]
        lappend nodes [list $x $y $input]
    }
    if {$arm eq "east"} {
        set east_net $input
    }
}

proc nearest_node {nodes x y} {
    set best ""
    foreach node $nodes {
        lassign $node node_x node_y net
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set gated_nets {}
foreach iterm $gates {
    lassign [pin_centre $iterm] x y
    $iterm disconnect
    $iterm connect [nearest_node $nodes [microns $x] [microns $y]]
    lappend gated_nets [[$iterm getInst] getName] [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}

set tap_nets {}
foreach tap $taps {
    lassign $tap name x y sinks below kind lateness source
    if {$source eq ""} {
        set input [nearest_node $nodes $x $y]
    } else {
        set input [$block findNet $source]
    }
    set output [trunk_buffer $name $input $x $y]
    if {$kind eq "register"} {
        lappend tap_nets [$output getName]
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output
    }
}
connect_supplies
utl::info FLW 67 [format "Clock trunk: %d buffers, %d register taps, %d gates, %d partitions, %d SRAMs" \
    [llength $nodes] [dict size $bins] [llength $gates] [llength $blocks] [expr {[llength $sram_clocks] / 2}]]

# A clock that meets clk at synchronous crossings gets a root buffer at the
# foot of its pin beside clk's, where it can be delayed to clk's arrival.
# Its pin stands beside clk's, so the two wires down the channel match.
set crossings {}
foreach {clock reference} $balanced_clocks {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set sinks {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    lassign [pin_centre [lindex [$port getBPins] 0]] x
    set output [trunk_buffer ${clock}_root $port_net [microns $x] [expr {$root_y + 3.0}]]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output
    }
    lappend tap_nets [$output getName]
    lappend crossings ${clock}_root $clock $reference
}
connect_supplies

# ============================================================================
# Trees below the taps
# ============================================================================

# Only the listed nets get a tree, so the trunk and the gated nets, which
# drive tap buffers only, stay as they were placed.
clock_tree_synthesis -clk_nets $tap_nets \
    -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets

# The tree builder leaves some leaf buffers far from their registers (one
# of the stream port's stood 85 um away), so each leaf buffer is moved to
# the centre of the clock pins that it drives.
set moved 0
foreach net $tap_nets {
    foreach leaf [leaf_buffers [$block findNet $net]] {
        set sum_x 0
        set sum_y 0
        set pins 0
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [pin_centre $iterm] x y
                incr sum_x $x
                incr sum_y $y
                incr pins
            }
        }
        $leaf setLocation [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]
        incr moved
    }
}
utl::info FLW 72 "Leaf buffers moved to their registers: $moved."

# ============================================================================
# Balancing
# ============================================================================

# The tree builder does not balance the taps against each other, and a gate
# adds its own delay to its branch. Every branch of clk is delayed to the
# latest one, or to the partitions' registers if those come later, and the
# other clocks to the mean of clk's registers. Branches are settled again
# after each legalization, which moves the new buffers.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest 0.0
foreach tap $taps {
    lassign $tap name x y sinks below kind
    if {$kind eq "block"} {
        set pin [get_pins [[[lindex $sinks 0] getInst] getName]/clk]
        set arrival [expr {[get_property $pin arrival_max_rise] + \
            [block_insertion [[[[lindex $sinks 0] getInst] getMaster] getName]]}]
    } elseif {$kind ne "clock"} {
        set arrival [mean_arrival $below]
    }
    set latest [expr {max($latest, $arrival)}]
}
set registers {}
foreach tap $taps {
    if {[lindex $tap 6] == 0.0 && [lindex $tap 5] eq "register"} {
        lappend registers {*}[lindex $tap 4]
    }
}

# The other clocks are balanced at the registers that cross between them
# and clk, the capture register of every crossing path and each register
# of the other clock in its fan-in, not at their means. The partitions'
# pins are left out, because the partitions are balanced on their own.
foreach {root clock reference} $crossings {
    set own {}
    set theirs {}
    foreach {from to} [list $clock $reference $reference $clock] {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach capture [lmap path $paths {get_full_name [get_property $path endpoint]}] {
            set pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_pins $capture]]]/CLK]
            if {$pin eq ""} continue
            dict set [expr {$to eq $clock ? "own" : "theirs"}] [get_full_name $pin] $pin
            foreach launch [get_fanin -to [get_pins $capture] -startpoints_only -flat] {
                set cell [get_cells -quiet -of_objects $launch]
                set pin [expr {$cell eq "" ? "" : [get_pins -quiet [get_full_name $cell]/CLK]}]
                if {$pin eq "" || [get_property [get_property $pin clocks] full_name] ne $from} continue
                dict set [expr {$from eq $clock ? "own" : "theirs"}] [get_full_name $pin] $pin
            }
        }
    }
    lappend taps [list $root 0 0 {} [dict values $own] clock 0.0 "" [dict values $theirs]]
    utl::info FLW 73 [format "%s meets %s at %d and %d registers" $clock $reference [dict size $own] [dict size $theirs]]
}

proc settle_branches {taps latest registers gated_nets} {
    global pad_cell pad_step
    set added 0
    set removed 0
    foreach {gate net} $gated_nets {
        set last ""
        foreach tap $taps {
            if {[lindex $tap 7] ne $net} continue
            set mean [mean_arrival [lindex $tap 4]]
            if {$last eq "" || $mean > $last} {
                set last $mean
                set below [lindex $tap 4]
                set target [expr {$latest + [lindex $tap 6]}]
            }
        }
        incr removed [trim_branch [get_pins $gate/CLK] $below $target $pad_step]
        incr added [pad_branch [get_pins $gate/CLK] $below $target $pad_cell]
    }
    foreach tap $taps {
        lassign $tap name x y sinks below kind lateness
        if {$kind eq "block"} continue
        set pin [get_pins $name/A]
        set target [expr {$kind eq "clock" ? [mean_arrival [lindex $tap 8]] : $latest + $lateness}]
        incr removed [trim_branch $pin $below $target $pad_step]
        incr added [pad_branch $pin $below $target $pad_cell]
    }
    return [list $added $removed]
}

proc report_branches {taps registers} {
    set means {}
    foreach tap $taps {
        if {[lindex $tap 5] eq "register" && [lindex $tap 6] == 0.0} {
            lappend means [mean_arrival [lindex $tap 4]]
        }
    }
    set arrivals [lsort -real [lmap pin $registers {get_property $pin arrival_max_rise}]]
    return [format "branch means %.1f to %.1f ps, registers %.1f to %.1f ps" [tcl::mathfunc::min {*}$means] \
        [tcl::mathfunc::max {*}$means] [lindex $arrivals 0] [lindex $arrivals end]]
}

foreach round {1 2} {
    lassign [settle_branches $taps $latest $registers $gated_nets] added removed
    utl::info FLW 68 [format "Branches to %.1f ps, round %d: %d buffers added, %d removed, %s" $latest $round \
        $added $removed [report_branches $taps $registers]]
}

foreach {clock chains} $scan_chains {
    restitch_towards_pins $chains [list $root_x $spine_top]
}
estimate_parasitics -placement
balance_blocks clk ss $clock_buffer
detailed_placement
estimate_parasitics -placement
lassign [settle_branches $taps $latest $registers $gated_nets] added removed
detailed_placement
estimate_parasitics -placement
utl::info FLW 68 [format "Branches to %.1f ps after legalization: %d buffers added, %d removed, %s" $latest \
    $added $removed [report_branches $taps $registers]]
set channel [open $stage_dir/6_cts.branches w]
puts $channel [format "%-52s %-8s %6s %9s %9s  %s" branch kind sinks "mean ps" "late ps" "fed from"]
foreach tap $taps {
    lassign $tap name x y sinks below kind lateness source
    if {$kind eq "block"} continue
    puts $channel [format "%-52s %-8s %6d %9.1f %9.1f  %s" $name $kind [llength $below] [mean_arrival $below] \
        $lateness [expr {$source eq "" ? "trunk" : $source}]]
}
close $channel
