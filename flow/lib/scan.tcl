# ============================================================================
# scan.tcl: scan flop swap and stitching by location
# ============================================================================

# The clock port behind a clock pin, through buffers and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The port buffer on a port's net, where one was inserted.
proc port_buffer {net direction} {
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $master]} continue
        if {($direction eq "output" && [$iterm isOutputSignal]) ||
            ($direction eq "input" && [$iterm isInputSignal])} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc port_side_net {bterm} {
    set buffer [port_buffer [$bterm getNet] input]
    if {$buffer ne ""} {
        return [[$buffer findITerm Y] getNet]
    }
    return [$bterm getNet]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# A chain's last flop drives its scan output through the port's buffer.
# A port that the RTL ties low has no buffer, so it gets one.
proc connect_chain_output {port net} {
    set buffer [port_buffer [$port getNet] output]
    if {$buffer eq ""} {
        set block [ord::get_db_block]
        set name [regsub -all {[^A-Za-z0-9]+} [$port getName] _]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $output
        set old [$port getNet]
        $port disconnect
        $port connect $output

        # The tie cell that held the port low goes with its net.
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set iterms [$old getITerms]
            if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
                odb::dbInst_destroy [[lindex $iterms 0] getInst]
            }
            if {[llength [$old getITerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }

        # The buffer starts beside the chain's last flop, because the port
        # may lie where no cell can stand.
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                $buffer setLocation $x $y
            }
        }
        $buffer setPlacementStatus PLACED
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
}

# ============================================================================
# Flop swap
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive and flavour, under the
# same name, with its scan enable on the scan_en port. Registers whose
# names match the kept patterns stay plain flops.
proc swap_scan_flops {kept} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        if {[matches_any $name $kept]} {
            continue
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    utl::info FLW 10 "Swapped $count flops to scan flops."
}

# ============================================================================
# Stitching
# ============================================================================

# Flops in rows of the given height, walked as a snake northwards or
# southwards.
proc snake {flops row direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set band [expr {$y / $row}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 -$direction [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# Chains of one clock split its flops into vertical stripes of equal count.
# Each stripe runs north along its west half and back south along its east
# half, so that both ends of a chain lie near the south pin edge.
proc stitch_chains {clock chains row_height kept} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [matches_any [$inst getName] $kept]} {
            continue
        }
        if {[clock_root [$inst findITerm CLK]] ne $clock} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
    set remaining [expr {[llength $chains] / 3}]
    set first 0
    set lengths {}
    foreach {chain in_port out_port} $chains {
        set share [expr {($total - $first) / $remaining}]
        incr remaining -1
        set stripe [lrange $flops $first [expr {$first + $share - 1}]]
        incr first $share
        set half [expr {[llength $stripe] / 2}]
        set order [concat [snake [lrange $stripe 0 [expr {$half - 1}]] $row increasing] \
                          [snake [lrange $stripe $half end] $row decreasing]]

        set previous [port_side_net [$block findBTerm $in_port]]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                $output connect $previous
            }
        }
        connect_chain_output [$block findBTerm $out_port] $previous
        lappend lengths $chain [llength $order]
    }
    utl::info FLW 11 "Clock $clock chains (name length): $lengths"
    return $lengths
}

# ============================================================================
# Reordering after the clock tree
# ============================================================================

# The flops of a chain from its scan input to its scan output, traced back
# along the SI pins through any buffers.
proc chain_flops {out_port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $out_port] getNet]
    set flops {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            set flops [linsert $flops 0 $driver]
            set net [[$driver findITerm SI] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return $flops
}

# The key of a dictionary of points nearest to a point.
proc nearest {point points} {
    lassign $point x0 y0
    set best ""
    dict for {key place} $points {
        lassign $place x y
        set d [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $d < $distance} {
            set best $key
            set distance $d
        }
    }
    return $best
}

# Within each chain, the flops of one leaf of the clock tree are made
# neighbours, so that a shift path crosses between branches of the tree
# only where the chain moves from one leaf to the next. The chains keep
# their flops and ports.
proc restitch_by_leaf {chains row_height} {
    set block [ord::get_db_block]
    set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
    set crossings 0
    foreach {chain in_port out_port} $chains {
        set flops [chain_flops $out_port]
        set groups {}
        foreach inst $flops {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }

        # The groups follow the chain's own snake, north along the west
        # half of its stripe and back south along the east half, and the
        # flops within a group nearest first. That keeps the SI branches
        # on the functional QN nets short and both chain ends at the pins.
        set xs {}
        foreach inst $flops {
            lappend xs [lindex [$inst getLocation] 0]
        }
        set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
        set west {}
        set east {}
        dict for {leaf insts} $groups {
            set sum_x 0
            set sum_y 0
            foreach inst $insts {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set centre [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $leaf]
            if {[lindex $centre 0] < $middle} {
                lappend west $centre
            } else {
                lappend east $centre
            }
        }
        set box [[$block findBTerm $in_port] getBBox]
        set here [list [$box xMin] [$box yMin]]
        set order {}
        foreach leaf [concat [snake $west $row increasing] [snake $east $row decreasing]] {
            set left {}
            foreach inst [dict get $groups $leaf] {
                dict set left $inst [$inst getLocation]
            }
            while {[dict size $left]} {
                set inst [nearest $here $left]
                lappend order $inst
                set here [dict get $left $inst]
                dict unset left $inst
            }
        }
        incr crossings [dict size $groups]

        set previous [port_side_net [$block findBTerm $in_port]]
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        connect_chain_output [$block findBTerm $out_port] $previous
    }
    utl::info FLW 13 "Chains reordered by clock leaf: $crossings leaf groups."
}
