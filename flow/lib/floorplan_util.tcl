# ============================================================================
# floorplan_util.tcl: outline, macro and blockage procedures
# ============================================================================

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Cell and macro area of the netlist as it stands, in um2.
proc netlist_area {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Lower-left corner in um, snapped to the site grid.
# place_macro puts the pins on tracks, which can push an SRAM above the
# core or into the macro above it: it is then lowered by whole M4 tracks.
proc place_sram {inst x y orientation {ceiling ""}} {
    set x [snap_down $x 0.054]
    set block [ord::get_db_block]
    if {$ceiling eq ""} {
        set ceiling [[$block getCoreArea] yMax]
    } else {
        set ceiling [expr {round($ceiling * [$block getDbUnitsPerMicron])}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set excess [expr {[[$inst getBBox] yMax] - $ceiling}]
    if {$excess > 0} {
        set track [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
        lassign [$inst getLocation] x_dbu y_dbu
        $inst setPlacementStatus PLACED
        $inst setLocation $x_dbu [expr {$y_dbu - $track * int(ceil(double($excess) / $track))}]
    }
    $inst setPlacementStatus FIRM
}

# The pin edge of an SRAM, whose pins sit on the west edge of the master.
proc pin_edge {inst} {
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        return [list east [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
    }
    return [list west [microns [$box xMin]] [microns [$box yMin]] [microns [$box yMax]]]
}

# A strip of reduced density beside each SRAM pin edge keeps room for
# the hold buffers that its inputs need after the clock tree.
proc reserve_hold_room {insts width density} {
    foreach inst $insts {
        lassign [pin_edge $inst] side x bottom top
        if {$side eq "west"} {
            set region [list [expr {$x - $width}] $bottom $x $top]
        } else {
            set region [list $x $bottom [expr {$x + $width}] $top]
        }
        create_blockage -region $region -max_density [expr {round($density * 100)}]
    }
}

# Spare gates for a later change, in one cluster midway between the write
# enables of each facing SRAM pair, inputs tied low and kept from repair.
proc place_spares {pattern cells} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set srams [find_macros $pattern]
    set group 0
    foreach {first second} $srams {
        set xs {}
        set ys {}
        foreach sram [list $first $second] {
            set box [[$sram findITerm we_in] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x0 [expr {([lindex $xs 0] + [lindex $xs 1]) / 2 - 3000}]
        set y0 [expr {([lindex $ys 0] + [lindex $ys 1]) / 2 - 6000}]
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_tie_$group]
        set low [odb::dbNet_create $block spare_low_$group]
        [$tie findITerm L] connect $low
        [$tie findITerm VDD] connect [$block findNet VDD]
        [$tie findITerm VSS] connect [$block findNet VSS]
        $tie setLocation $x0 $y0
        $tie setPlacementStatus PLACED
        set index 0
        foreach {master count} $cells {
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    } elseif {[$iterm getSigType] eq "POWER"} {
                        $iterm connect [$block findNet VDD]
                    } elseif {[$iterm getSigType] eq "GROUND"} {
                        $iterm connect [$block findNet VSS]
                    }
                }
                $inst setLocation [expr {$x0 + ($index % 6) * 1000}] [expr {$y0 + ($index / 6) * 270}]
                $inst setPlacementStatus PLACED
                set_dont_touch [get_cells [$inst getName]]
                incr index
            }
        }
        incr group
    }
    utl::info FLW 12 "Placed $group spare clusters."
}

# A channel closed to the global placer opens for repeaters. The buffers
# of the pins beyond its end move to that end, so that each pin's wire is
# driven or received there and repair repeats the rest down the channel.
proc open_repeater_channel {name} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    lassign [lmap value [[odb::dbStringProperty_find $block area_$name] getValue] {expr {round($value * $scale)}}] \
        x0 y0 x1 y1
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            odb::dbBlockage_destroy $blockage
        }
    }

    set row [expr {round(0.27 * $scale)}]
    set reach [expr {round(5 * $scale)}]
    set moved 0
    foreach bterm [$block getBTerms] {
        set pin [$bterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {$x < $x0 || $x > $x1} continue
        if {$y >= $y1 && $y - $y1 <= $reach} {
            set end [expr {$y1 - 2 * $row}]
        } elseif {$y <= $y0 && $y0 - $y <= $reach} {
            set end [expr {$y0 + $row}]
        } else {
            continue
        }
        set x [expr {min(max($x, $x0 + $scale), $x1 - $scale)}]
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            $inst setLocation $x $end
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    utl::info FLW 24 "Opened $name to repeaters, with $moved port buffers at its end."
}

# The detailed placer treats any blockage as hard, so the hold-room strips
# are released once global placement has left them sparse.
proc release_hold_room {} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage getMaxDensity] < 100} {
            odb::dbBlockage_destroy $blockage
        }
    }
}

# Pins spread evenly along one die edge in the order given, cycling
# through the layers given.
proc place_pin_edge {pins edge from to layers} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set step [expr {double($to - $from) / [llength $pins]}]
    set along [expr {$from + $step / 2}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set pitch [microns [$tech_layer getPitch]]
        set offset [microns [$tech_layer getOffset]]
        set track [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            south {set location [list $track [microns [$die yMin]]]}
            north {set location [list $track [microns [$die yMax]]]}
            west  {set location [list [microns [$die xMin]] $track]}
            east  {set location [list [microns [$die xMax]] $track]}
        }
        set wire [microns [$tech_layer getWidth]]
        if {$edge in {south north}} {
            set size [list $wire 0.192]
        } else {
            set size [list 0.192 $wire]
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set along [expr {$along + $step}]
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# The clock gates whose names match and the registers behind them.
proc gated_registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
            continue
        }
        lappend found $inst
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend found [$iterm getInst]
            }
        }
    }
    return $found
}

# The flops whose instance names match one of the patterns.
proc named_registers {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# A named area of the block, kept as a property of the database, into
# which a group of registers is packed after global placement. The group
# becomes a placement region only then, which holds it during legalization,
# because the global placer counts every blockage of the die into each
# region and diverged on them.
proc mark_area {name box} {
    odb::dbStringProperty_create [ord::get_db_block] area_$name $box
}

proc pack_group {name insts} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block area_$name]
    lassign [$property getValue] x0 y0 x1 y1
    set scale [$block getDbUnitsPerMicron]
    set row [expr {round(0.27 * $scale)}]
    set step [expr {round(1.458 * $scale)}]
    set x [expr {round($x0 * $scale)}]
    set y [expr {round($y0 * $scale)}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
        [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr y $row
        if {$y + $row > $y1 * $scale} {
            set y [expr {round($y0 * $scale)}]
            incr x $step
        }
    }
    utl::info FLW 22 "Packed [llength $insts] instances into $name."
}
