# ============================================================================
# ir_top.tcl: top static drop with partition current at its joins
# ============================================================================

set step    $::env(IR_STEP)
set out_dir $::env(IR_OUT)
file mkdir $out_dir

# Typical corner supply, the partition's pin layer and the layer of the
# current sinks above it
set nets         {VDD VSS}
set supply_volts 0.7
set join_layer   M6
set sink_layer   M7

# One row per figure: name, figure, limit, verdict and a note. Anything
# that cannot be measured is a miss.
set rows   {}
set failed 0
proc row {name figure limit pass note} {
    global rows failed
    if {!$pass} {
        set failed 1
    }
    lappend rows [list $name $figure $limit [expr {$pass ? "pass" : "FAIL"}] $note]
}

proc finish {} {
    global rows failed out_dir step
    set channel [open $out_dir/$step.rows w]
    foreach item $rows {
        puts $channel [join $item "\t"]
        puts [format "%-36s %-10s %-14s %-5s %s" {*}$item]
    }
    close $channel
    puts [expr {$failed ? "IR TOP FAIL" : "IR TOP PASS"}]
    exit $failed
}

proc stop {message} {
    global rows
    puts "IR TOP FAIL: $message"
    row "Input" - - 0 $message
    finish
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Database
# ============================================================================

if {![file exists $::env(IR_DB)]} {
    stop "database $::env(IR_DB) is missing"
}
puts "IR TOP on $::env(IR_DB)"
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# Bad cases edit the database in this session only.
if {[info exists ::env(IR_EDIT)] && $::env(IR_EDIT) ne ""} {
    source $::env(IR_EDIT)
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "fold_engine"} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} {
    stop "expected four fold_engine instances, found [llength $partitions]"
}

# ============================================================================
# Joins
# ============================================================================

# A join is a via of the net's special wiring whose bottom layer is the
# partition's pin layer and which lands on one of the partition's pins of
# that net. A via over the outline that misses every pin is counted apart,
# because it carries no current into the partition.
proc find_joins {net inst} {
    set outline [$inst getBBox]
    set pins {}
    foreach geometry [[$inst findITerm [$net getName]] getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq $::join_layer} {
            lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }

    set joins {}
    set missed 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne $::join_layer} {
                continue
            }
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            if {$x2 <= [$outline xMin] || $x1 >= [$outline xMax] || $y2 <= [$outline yMin] || $y1 >= [$outline yMax]} {
                continue
            }
            set landed 0
            foreach pin $pins {
                lassign $pin px1 py1 px2 py2
                if {$x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} {
                    set landed 1
                    break
                }
            }
            if {$landed} {
                lappend joins [list $x1 $y1 $x2 $y2]
            } else {
                incr missed
            }
        }
    }
    return [list $joins $missed [llength $pins]]
}

foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        stop "supply net $net_name is not in the database"
    }
    foreach inst $partitions {
        lassign [find_joins $net $inst] joins($net_name,[$inst getName]) missed pin_count
        set count [llength $joins($net_name,[$inst getName])]
        row "Joins $net_name [$inst getName]" $count "at least 1" [expr {$count > 0}] \
            "$pin_count $join_layer pins, $missed vias over the outline off the pins"
    }
}

if {$step eq "joins" || $failed} {
    finish
}

# ============================================================================
# Inputs
# ============================================================================

if {![file exists $::env(IR_INPUTS)]} {
    stop "settings $::env(IR_INPUTS) are missing"
}
source $::env(IR_INPUTS)

# Instance power from the top's power report, in W
set power_file $::env(IR_POWER)
if {![file exists $power_file]} {
    stop "power report $power_file is missing"
}
set channel [open $power_file]
set header [split [gets $channel] "\t"]
set name_column  [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} {
    stop "$power_file has no instance and total_w columns"
}
set unknown {}
set listed 0
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    set name  [lindex $fields $name_column]
    set watts [lindex $fields $total_column]
    if {![string is double -strict $watts]} {
        close $channel
        stop "$power_file: no power for $name"
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        lappend unknown $name
        continue
    }
    set power($inst) $watts
    incr listed
}
close $channel
if {[llength $unknown] > 0} {
    stop "[llength $unknown] instances of $power_file are not in the database, e.g. [lindex $unknown 0]"
}

# SRAM power as sign-off takes it: the configuration's figure is added to
# the Liberty power of every instance of the macro.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master] && [info exists power($inst)]} {
        set power($inst) [expr {$power($inst) + 1e-3 * [dict get $macro_mw $master]}]
    }
}

# The partitions' views carry no power, so a missing or zero row takes the
# partition's own sign-off figure.
foreach inst $partitions {
    set name [$inst getName]
    if {[info exists power($inst)] && $power($inst) > 0.0} {
        set engine($name) $power($inst)
        set engine_note($name) "from the top's report"
    } elseif {$engine_power_mw ne ""} {
        set engine($name) [expr {1e-3 * $engine_power_mw}]
        set engine_note($name) "the top's report gives none, so the partition's own run ($engine_power_source)"
    } else {
        stop "no power for $name in $power_file nor in $engine_power_source"
    }
    set power($inst) 0.0
}

set top_power 0.0
foreach inst [array names power] {
    set top_power [expr {$top_power + $power($inst)}]
}
foreach inst $partitions {
    set name [$inst getName]
    row "Power $name" [format "%.1f mW" [expr {1e3 * $engine($name)}]] - 1 $engine_note($name)
}
set unlisted [expr {[llength [$block getInsts]] - $listed}]
row "Power top" [format "%.1f mW" [expr {1e3 * $top_power}]] - 1 \
    "with [join $macro_mw { }] mW added to each such SRAM as sign-off does, $unlisted instances without a row"

# ============================================================================
# Sheet resistance
# ============================================================================

# Wires take the platform's resistance per um times the layer's minimum
# width. The platform leaves M8 and M9 out, so both take 0.401 ohm per
# square, M7's figure.
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {![file exists $rc_file]} {
    stop "$rc_file is missing"
}
set channel [open $rc_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer_name value]} {
        set layer [$tech findLayer $layer_name]
        set ohm_per_square [expr {1e3 * $value * [microns [$layer getWidth]]}]
        $layer setResistance $ohm_per_square
        set sheet($layer_name) $ohm_per_square
    } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer_name value]} {
        [$tech findLayer $layer_name] setResistance [expr {1e3 * $value}]
        set sheet($layer_name) [expr {1e3 * $value}]
    }
}
close $channel
foreach layer_name {M8 M9} {
    [$tech findLayer $layer_name] setResistance 0.401
    set sheet($layer_name) 0.401
}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![info exists sheet($layer_name)]} {
        stop "$rc_file gives no resistance for $layer_name"
    }
}

# ============================================================================
# Current sinks at the joins
# ============================================================================

# Each join gets an instance of a generated master with one supply pin on
# the layer above the join, the size of the via, which draws an even share
# of the partition's power there. The masters are read as a LEF, because
# the solver crashes on masters made in the database, which the timing
# network does not see.
set sink_lef $out_dir/ir_sinks.lef
set channel  [open $sink_lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
set masters {}
foreach net_name $nets {
    foreach inst $partitions {
        foreach join $joins($net_name,[$inst getName]) {
            lassign $join x1 y1 x2 y2
            set name "ir_sink_${net_name}_[expr {$x2 - $x1}]x[expr {$y2 - $y1}]"
            if {$name in $masters} {
                continue
            }
            lappend masters $name
            set width  [microns [expr {$x2 - $x1}]]
            set height [microns [expr {$y2 - $y1}]]
            puts $channel "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
            puts $channel "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}] ;"
            puts $channel "    PORT\n      LAYER $sink_layer ;\n        RECT 0 0 $width $height ;\n    END\n  END $net_name"
            puts $channel "END $name\n"
        }
    }
}
puts $channel "END LIBRARY"
close $channel
read_lef -library $sink_lef

# The solver ties all shapes of an instance's supply pin to one ideal
# node, which would join every via of a partition without resistance. The
# partition is therefore disconnected, and its M6 pins, which carry current
# between the top's straps above them, are added to the top's nets as
# wires.
foreach inst $partitions {
    foreach net_name $nets {
        set iterm [$inst findITerm $net_name]
        set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            odb::dbSBox_create $swire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
        }
        $iterm disconnect
    }
}

foreach net_name $nets {
    set net [$block findNet $net_name]
    foreach inst $partitions {
        set name  [$inst getName]
        set share [expr {$engine($name) / [llength $joins($net_name,$name)]}]
        set index 0
        foreach join $joins($net_name,$name) {
            lassign $join x1 y1 x2 y2
            set master [[ord::get_db] findMaster "ir_sink_${net_name}_[expr {$x2 - $x1}]x[expr {$y2 - $y1}]"]
            set sink [odb::dbInst_create $block $master "ir_sink_${name}_${net_name}_$index"]
            $sink setLocation $x1 $y1
            $sink setPlacementStatus FIRM
            [$sink findITerm $net_name] connect $net
            set power($sink) $share
            set sink_of($sink) [list $name "$name join $index"]
            incr index
        }
    }
}

array set no_keys {}
set scene [sta::parse_scene_or_default no_keys]
foreach inst [array names power] {
    if {$power($inst) > 0.0} {
        psm::set_inst_power $inst $scene $power($inst)
    }
}

# ============================================================================
# Sources
# ============================================================================

# Each net is fed only at the configuration's sources, which replace the
# pins of its supply terminal. A source must lie on the net's wiring on
# its layer.
proc covering_shape {net layer_name x y} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name
                && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $box
            }
        }
    }
    return NULL
}

foreach net_name $nets {
    set net    [$block findNet $net_name]
    set bterms [$net getBTerms]
    if {[llength $bterms] == 0} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
    } else {
        set bterm [lindex $bterms 0]
    }
    foreach terminal $bterms {
        foreach bpin [$terminal getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }

    set off {}
    foreach source $sources($net_name) {
        lassign $source layer_name x_um y_um
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [covering_shape $net $layer_name $x $y] eq "NULL"} {
            lappend off "$layer_name $x_um $y_um"
            continue
        }
        set half [expr {[$layer getWidth] / 2}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        $bpin setPlacementStatus FIRM
    }
    set count [llength $sources($net_name)]
    row "Sources $net_name" [expr {$count - [llength $off]}] "all $count" [expr {[llength $off] == 0}] \
        [expr {[llength $off] ? "off the net's wiring: [lindex $off 0]" : "on the net's wiring"}]
}

# ============================================================================
# Analysis
# ============================================================================

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# A drop is taken from the net's own supply, so VSS rises and VDD falls.
proc drop_pct {net_name volts} {
    set drop [expr {$net_name eq "VSS" ? $volts : $::supply_volts - $volts}]
    return [expr {100.0 * $drop / $::supply_volts}]
}

proc drop_row {name worst limit note} {
    if {$worst eq ""} {
        row $name - [format "at most %.2f%%" $limit] 0 "no node was reported"
        return
    }
    lassign $worst pct where x y volts
    row $name [format "%.2f%%" $pct] [format "at most %.2f%%" $limit] [expr {$pct <= $limit}] \
        [format "%s at %.2f, %.2f um, %.1f mV%s" $where $x $y [expr {1e3 * $volts}] $note]
}

foreach net_name $nets {
    set voltage_file $out_dir/$net_name.voltage.csv
    file delete $voltage_file
    if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file} message]} {
        row "IR drop $net_name" - - 0 "solver: $message"
        continue
    }
    if {![file exists $voltage_file]} {
        row "IR drop $net_name" - - 0 "the solver wrote no voltages"
        continue
    }

    # Worst node of the top's cells that draw current, and of each
    # partition's joins
    set top_worst ""
    array unset join_worst
    array unset join_seen
    set channel [open $voltage_file]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ","] name terminal layer x y volts
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set pct [drop_pct $net_name $volts]
        if {[info exists sink_of($inst)]} {
            lassign $sink_of($inst) partition join
            incr join_seen($partition)
            if {![info exists join_worst($partition)] || $pct > [lindex $join_worst($partition) 0]} {
                set join_worst($partition) [list $pct $join $x $y $volts]
            }
        } elseif {[info exists power($inst)] && $power($inst) > 0.0} {
            if {$top_worst eq "" || $pct > [lindex $top_worst 0]} {
                set top_worst [list $pct $name $x $y $volts]
            }
        }
    }
    close $channel

    drop_row "IR drop $net_name, top cells" $top_worst $limit_pct ""
    set worst ""
    foreach inst $partitions {
        set name  [$inst getName]
        set count [llength $joins($net_name,$name)]
        set seen  [expr {[info exists join_seen($name)] ? $join_seen($name) : 0}]
        if {$seen != $count} {
            row "IR drop $net_name, $name joins" - - 0 "$seen of $count joins reported by the solver"
            continue
        }
        drop_row "IR drop $net_name, $name joins" $join_worst($name) $limit_pct \
            [format ", %.3f mA a join" [expr {1e3 * $engine($name) / $supply_volts / $count}]]
        if {$worst eq "" || [lindex $join_worst($name) 0] > [lindex $worst 0]} {
            set worst $join_worst($name)
        }
    }
    drop_row "IR drop $net_name, partition joins" $worst $limit_pct ""
}
finish
