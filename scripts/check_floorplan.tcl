# ============================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ============================================================================

set block_name $::env(BLOCK)
set stage_dir  $::env(STAGE_DIR)
set settings   [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$block_name/setup.tcl"}]
set stage      [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_gplace"}]
source $settings
source flow/lib/floorplan_util.tcl

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc layer_number {name} {
    return [string range $name 1 end]
}

# The routing limits are the locked ones of the level.
set limits [open signoff/$block_name.limits.toml]
set text [read $limits]
close $limits
regexp -line {^top_layer\s*=\s*"(M[0-9])"} $text -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(M[0-9])"} $text -> top_supply_layer

# ============================================================================
# Utilization at the floorplan
# ============================================================================

read_db $stage_dir/$stage.odb
set floorplan [expr {$stage eq "2_floorplan"}]
set legal [expr {$stage ni {2_floorplan 3_pdn 4_gplace}}]
if {$floorplan && [info exists utilization]} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [netlist_area] cell_area macro_area
    set start [expr {($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
    verdict utilization [expr {abs($start - $utilization) <= 0.01}] \
        [format "%.1f%% at the floorplan, target %.1f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

# ============================================================================
# Outline
# ============================================================================

set width [microns [$die dx]]
set height [microns [$die dy]]
if {[info exists utilization]} {
    verdict outline [expr {abs($width - $height) < 0.01}] [format "%.2f x %.2f um, square" $width $height]
} else {
    verdict outline [expr {$width / $height >= 0.9 && $width / $height <= 1.1}] \
        [format "%.2f x %.2f um, near-square" $width $height]
}

# ============================================================================
# SRAMs
# ============================================================================

set srams {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[string match fakeram* [$master getName]]} {
            lappend srams $inst
        } else {
            lappend others $inst
        }
    }
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Gap between two boxes that face each other, or -1 where they don't.
proc facing_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$ay0 < $by1 && $by0 < $ay1} {
        return [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    }
    if {$ax0 < $bx1 && $bx0 < $ax1} {
        return [expr {max($by0 - $ay1, $ay0 - $by1)}]
    }
    return -1
}

set flush 0.3
set bad {}
set macros [concat $srams $others]
foreach inst $srams {
    set box [box_of $inst]
    foreach other $macros {
        if {$other eq $inst} continue
        set gap [facing_gap $box [box_of $other]]
        if {$gap > $flush && $gap < $sram_gap_min} {
            lappend bad "[$inst getName] to [$other getName] [format %.2f $gap]"
        }
    }
    lassign $box x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    foreach gap [list [expr {$x0 - $cx0}] [expr {$y0 - $cy0}] [expr {$cx1 - $x1}] [expr {$cy1 - $y1}]] {
        if {$gap > $flush && $gap < $sram_gap_min} {
            lappend bad "[$inst getName] to the core edge [format %.2f $gap]"
        }
    }
}
verdict sram_gaps [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "every gap closed or at least $sram_gap_min um"}]

set bad {}
foreach inst $srams {
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend bad "[$inst getName] [$inst getOrient]"
    }
}
verdict orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "SRAMs unrotated, pins on M4 side edges"}]

# Each pin edge faces open core across its hold room and halo.
set bad {}
set crowded {}
foreach inst $srams {
    lassign [pin_edge $inst] side x bottom top
    if {$side eq "west"} {
        set room [list [expr {$x - $hold_room - $sram_halo}] $bottom $x $top]
    } else {
        set room [list $x $bottom [expr {$x + $hold_room + $sram_halo}] $top]
    }
    lassign $room rx0 ry0 rx1 ry1
    lassign $core_box cx0 cy0 cx1 cy1
    set blocked [expr {$rx0 < $cx0 - 0.01 || $rx1 > $cx1 + 0.01}]
    foreach other $macros {
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$other ne $inst && $ox0 < $rx1 && $rx0 < $ox1 && $oy0 < $ry1 && $ry0 < $oy1} {
            set blocked 1
        }
    }
    if {$blocked} {
        lappend bad [$inst getName]
    }

    # Cells in the strip, and any cell inside the keep-out.
    set used 0.0
    set inside 0
    set strip_x0 [expr {$side eq "west" ? $rx0 : $rx0 + $sram_halo}]
    set strip_x1 [expr {$side eq "west" ? $rx1 - $sram_halo : $rx1}]
    foreach cell [$block getInsts] {
        set master [$cell getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        lassign [box_of $cell] x0 y0 x1 y1
        if {$y1 <= $ry0 || $y0 >= $ry1} continue
        set overlap [expr {min($x1, $strip_x1) - max($x0, $strip_x0)}]
        if {$overlap > 0} {
            set used [expr {$used + $overlap * ($y1 - $y0)}]
        }
        lassign [box_of $inst] mx0 my0 mx1 my1
        if {$x0 < $mx1 + $sram_halo - 0.01 && $x1 > $mx0 - $sram_halo + 0.01 &&
            $y0 < $my1 + $sram_halo - 0.01 && $y1 > $my0 - $sram_halo + 0.01} {
            incr inside
        }
    }
    set density [expr {$used / (($strip_x1 - $strip_x0) * ($ry1 - $ry0))}]
    if {$density > $hold_room_density + 0.1 || ($legal && $inside > 0)} {
        lappend crowded "[$inst getName] [format %.0f%% [expr {100 * $density}]] used, $inside in the keep-out"
    }
}
verdict pin_edges [expr {![llength $bad]}] \
    [expr {[llength $bad] ? "blocked: [join $bad {, }]" : "every SRAM pin edge faces $hold_room um of room"}]
if {!$floorplan} {
    verdict hold_room [expr {![llength $crowded]}] \
    [expr {[llength $crowded] ? [join $crowded ", "] : "strips at most [expr {round(100 * ($hold_room_density + 0.1))}]% used, [expr {$legal ? {keep-outs empty} : {keep-outs judged once placement is legal}}]"}]
}

# ============================================================================
# Partitions
# ============================================================================

# Each partition's pins face the spine and its clock pin the die centre,
# and the channel between the columns stays plain and at most 12 um.
if {[llength $others]} {
    set centre_x [expr {[microns [$die xMax]] / 2}]
    set centre_y [expr {[microns [$die yMax]] / 2}]
    set bad {}
    set lefts {}
    set rights {}
    foreach inst $others {
        lassign [box_of $inst] x0 y0 x1 y1
        set facing [expr {abs($y0 - $centre_y) < abs($y1 - $centre_y) ? $y0 : $y1}]
        set clock_x [expr {abs($x0 - $centre_x) < abs($x1 - $centre_x) ? $x0 : $x1}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            set pin_y [expr {[microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
            if {abs($pin_y - $facing) > 1.0} {
                lappend bad "[$inst getName]/[[$iterm getMTerm] getName] off the spine side"
                break
            }
            if {[[$iterm getMTerm] getName] eq "clk"} {
                set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                if {abs($pin_x - $clock_x) > 3.0} {
                    lappend bad "[$inst getName]/clk away from the centre corner"
                }
            }
        }
        if {$x1 < $centre_x} {
            lappend lefts $x1
        } else {
            lappend rights $x0
        }
    }
    set channel [expr {[tcl::mathfunc::min {*}$rights] - [tcl::mathfunc::max {*}$lefts]}]
    verdict partitions [expr {![llength $bad]}] \
        [expr {[llength $bad] ? [join $bad ", "] : "pins face the spine, clock pins the die centre"}]
    verdict channel [expr {$channel <= 12.0}] [format "%.2f um between the partition columns" $channel]
}

# Trace stations by the clock gates of their data registers.
if {[info exists packed_groups] && [llength $packed_groups] && !$floorplan} {
    source flow/lib/scan.tcl
    set west_edge [microns [$core xMin]]
    set places {}
    foreach {area pattern} $packed_groups {
        set xs {}
        foreach inst [gated_registers $pattern] {
            lappend xs [microns [lindex [$inst getLocation] 0]]
        }
        lappend places $area [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
    }
    lassign $places - one_min one_max - two_min two_max
    set two_middle [expr {($two_min + $two_max) / 2 / $width}]
    verdict stations [expr {$one_max - $west_edge <= $station_reach + 1.0 && abs($two_middle - $station_two_at) <= 0.05}] \
        [format "station 1 within %.1f um of the west edge, station 2 at %.0f%% of the width" \
            [expr {$one_max - $west_edge}] [expr {100 * $two_middle}]]
}

# ============================================================================
# Pins and layers
# ============================================================================

proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    foreach {side distance} [list south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
                                  west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]] {
        if {$distance == 0} {
            return $side
        }
    }
    return inside
}

set wrong {}
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    if {[info exists utilization]} {
        set expected south
    } elseif {[regexp {^(in_|trc_in_)} $name]} {
        set expected west
    } elseif {[regexp {^(m_axis_|trc_out_)} $name]} {
        set expected east
    } else {
        set expected north
    }
    if {$side ne $expected} {
        lappend wrong "$name $side"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} {
                lappend high $name
            }
        }
    }
}
verdict pin_sides [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "every signal pin on its edge"}]

if {[info exists utilization]} {
    set clock [[$block findBTerm clk] getBBox]
    set near [expr {[microns [expr {[$die xMax] - [$clock xMax]}]] < 3.0}]
    verdict clock_corner $near "clk pin at the south-east corner"
}

set limit [layer_number $top_layer]
set layers_ok [expr {![llength $high] && [layer_number [lindex [split $signal_layers -] end]] <= $limit &&
                     [layer_number [lindex [split $clock_layers -] end]] <= $limit &&
                     $supply_pin_layer eq $top_supply_layer}]
verdict routing_layers $layers_ok "signals $signal_layers, clock $clock_layers, supply pins $supply_pin_layer, limit $top_layer and $top_supply_layer"

# ============================================================================
# Scan
# ============================================================================

if {$floorplan} {
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# The partitions' chain stages at the top stay plain flops by design.
source flow/lib/scan.tcl
set plain 0
set stages 0
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    if {[matches_any [$inst getName] $scan_kept]} {
        incr stages
    } else {
        incr plain
    }
}
verdict scan_flops [expr {$plain == 0}] "$plain registers without scan, $stages partition chain stages"

# Each chain is traced from its scan_out port back along the SI pins.
proc clock_of {inst} {
    return [clock_root [$inst findITerm CLK]]
}
set chained 0
set bad {}
foreach {clock chains} $scan_chains {
    foreach {chain in_port out_port} $chains {
        set net [[$block findBTerm $out_port] getNet]
        set length 0
        set clocks {}
        set start ""
        while {$net ne "NULL"} {
            set driver ""
            set buffer ""
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[string match SDFH* $master]} {
                    set driver [$iterm getInst]
                } elseif {[string match BUF* $master]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$driver eq "" && $buffer ne ""} {
                set net [[$buffer findITerm A] getNet]
                continue
            }
            if {$driver eq ""} {
                foreach bterm [$net getBTerms] {
                    set start [$bterm getName]
                }
                break
            }
            incr length
            dict set clocks [clock_of $driver] 1
            set net [[$driver findITerm SI] getNet]
        }
        incr chained $length
        if {$start ne $in_port || [dict keys $clocks] ne [list $clock] || $length > $scan_chain_max || $length == 0} {
            lappend bad "chain $chain: $length from '$start', clocks [dict keys $clocks]"
        }
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
verdict scan_chains [expr {![llength $bad] && $chained == $flops}] \
    [expr {[llength $bad] ? [join $bad ", "] : "$chained of $flops scan flops on chains of at most $scan_chain_max"}]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
