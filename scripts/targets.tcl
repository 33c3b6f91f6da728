# ============================================================================
# targets.tcl: floorplan, threshold, skew and trace bus targets
# ============================================================================

set step    $::env(TARGETS_STEP)
set part    $step
set out_dir $::env(TARGETS_OUT)
file mkdir $out_dir

# Limits
set utilization_target  54.0
set utilization_margin  1.0
set channel_max_um      12.0
set slvt_max_pct        35.0
set trace_cycles        2

# Clock arrivals at the registers that cross between aclk and clk, from
# the specification, section 2.1 (5% of the clk period, every corner)
set skew_max_ps         45.0

# One row per target: name, figure, limit, verdict and a note. A figure
# that cannot be measured is a miss.
set rows {}
proc row {name figure limit pass note} {
    global rows
    set note [string map {"\n" " " "\t" " "} $note]
    lappend rows [list $name $figure $limit [expr {$pass ? "pass" : "FAIL"}] $note]
}

proc write_rows {} {
    global rows out_dir part
    set channel [open $out_dir/$part.rows w]
    foreach item $rows {
        puts $channel [join $item "\t"]
    }
    close $channel
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Taps, fill and decap have no signal pin.
proc physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

# Standard cells with a function, without the partitions and SRAMs.
proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![physical_only $master]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc slvt_share {level} {
    set cells [logic_cells]
    set slvt 0
    foreach inst $cells {
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    set channel [open $::out_dir/slvt_$level.counts w]
    puts $channel "$slvt [llength $cells]"
    close $channel
    set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
    row "SLVT share, $level" [format "%.1f%%" $share] [format "at most %.0f%%" $::slvt_max_pct] \
        [expr {[llength $cells] > 0 && $share <= $::slvt_max_pct}] "$slvt of [llength $cells] cells"
}

# ============================================================================
# Partition at the floorplan
# ============================================================================

if {$step eq "floorplan"} {
    read_db $::env(TARGETS_DB)
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[physical_only $master]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set start [expr {100.0 * $area / $core_area}]
    row "Starting utilization, fold_engine" [format "%.1f%%" $start] \
        [format "%.0f%% within %.0f" $utilization_target $utilization_margin] \
        [expr {abs($start - $utilization_target) <= $utilization_margin}] \
        [format "%.0f um2 of cells and SRAMs in %.0f um2 of core" $area $core_area]
    write_rows
    exit
}

# ============================================================================
# Partition as built
# ============================================================================

if {$step eq "partition"} {
    read_db $::env(TARGETS_DB)
    slvt_share fold_engine
    write_rows
    exit
}

# ============================================================================
# Top as built
# ============================================================================

if {$step eq "top"} {
    read_db $::env(TARGETS_DB)
    set block [ord::get_db_block]
    if {[info exists ::env(TARGETS_EDIT)] && $::env(TARGETS_EDIT) ne ""} {
        source $::env(TARGETS_EDIT)
    }

    slvt_share ccs_top

    # Channels between partitions side by side
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "fold_engine"} {
            lappend partitions $inst
        }
    }
    set channel [open $out_dir/partitions.counts w]
    puts $channel [llength $partitions]
    close $channel
    if {[llength $partitions] != 4} {
        row "Plain channels" "-" "at most $channel_max_um um" 0 "[llength $partitions] partitions found"
    }
    foreach west $partitions {
        set a [$west getBBox]
        foreach east $partitions {
            set b [$east getBBox]
            set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
            if {$west eq $east || $overlap <= 0 || [$b xMin] < [$a xMax]} continue
            set gap [microns [expr {[$b xMin] - [$a xMax]}]]
            set cells 0
            foreach inst [logic_cells] {
                set box [$inst getBBox]
                if {[$box xMin] >= [$a xMax] && [$box xMax] <= [$b xMin] &&
                    [$box yMin] < min([$a yMax], [$b yMax]) && [$box yMax] > max([$a yMin], [$b yMin])} {
                    incr cells
                }
            }
            row "Channel [$west getName] to [$east getName]" [format "%.2f um" $gap] \
                "at most $channel_max_um um" [expr {$gap <= $channel_max_um}] "$cells cells inside"
        }
    }

    # ------------------------------------------------------------------------
    # Trace bus latency
    # ------------------------------------------------------------------------

    # Register stages from each trace input to the outputs that it reaches
    # with scan_en low. A flop is entered by D alone, the pin that scan_en
    # low selects, and a clock gate ends a path, so the count does not rest
    # on a station having a gate. The scan outputs are left out, because
    # the last flop of a chain drives one beside its functional load.
    proc stages_from {bterm} {
        set reached {}
        set queue [list [list [$bterm getNet] 0 {}]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net stages registers
            if {[dict exists $seen "$net $stages"] || $stages > 4} continue
            dict set seen "$net $stages" 1
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "OUTPUT" && ![string match scan_* [$port getName]]} {
                    dict lappend reached [$port getName] $stages
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[[$inst getMaster] isBlock]} {
                    dict lappend reached "[$inst getName]/$pin" $stages
                    continue
                }
                if {[string match ICG* $master]} continue
                set next $stages
                set path $registers

                # A flop whose own output returns to its D through a
                # multiplexer is a load enable in place of a gate. That loop
                # holds the value and adds no stage, so it is dropped.
                if {[regexp {^(DFF|SDF)} $master]} {
                    if {$pin ne "D" || $inst in $registers} continue
                    incr next
                    lappend path $inst
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $next $path]
                    }
                }
            }
        }
        return $reached
    }

    set wrong {}
    set bits 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regsub {^trc_in_} $name {trc_out_} expected]} continue
        incr bits
        set reached [stages_from $bterm]
        if {[dict keys $reached] ne [list $expected] || [lsort -unique [dict get $reached $expected]] ne $trace_cycles} {
            set ends {}
            dict for {end cycles} $reached {
                set cycles [lsort -integer -unique $cycles]
                lappend ends "$end after [join $cycles { or }] cycle[expr {$cycles eq 1 ? "" : "s"}]"
            }
            if {![llength $ends]} {
                lappend ends "no output"
            }
            lappend wrong "$name reaches [join $ends {, }]"
        }
    }
    row "Trace bus latency" [expr {$bits && ![llength $wrong] ? "$trace_cycles cycles" : "[llength $wrong] of $bits bits off"}] \
        "exactly $trace_cycles cycles" [expr {$bits == 257 && ![llength $wrong]}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 2] {; }] : "$bits of 257 bits, trc_in to trc_out, scan ports left out"}]

    write_rows
    exit
}

# ============================================================================
# Skew at the crossing registers
# ============================================================================

# One corner per session, with the partition's abstract for that corner.
if {$step eq "skew"} {
    set corner $::env(TARGETS_CORNER)
    set part skew_$corner
    set name "Skew aclk to clk at [string toupper $corner]"
    foreach lib $::env(TARGETS_LIBS) {
        read_liberty $lib
    }
    read_db $::env(TARGETS_DB)
    if {[info exists ::env(TARGETS_EDIT)] && $::env(TARGETS_EDIT) ne ""} {
        source $::env(TARGETS_EDIT)
    }

    # A clock net that still feeds many clock pins directly means that the
    # tree has not been built, and the skew cannot be measured.
    proc widest_clock_net {port} {
        set widest 0
        set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        return $widest
    }

    set flat_nets {}
    foreach clock {clk aclk} {
        set widest [widest_clock_net $clock]
        if {$widest > 64} {
            lappend flat_nets "$clock drives $widest pins on one net"
        }
    }
    if {[llength $flat_nets]} {
        row $name "-" "at most $skew_max_ps ps" 0 "no clock tree: [join $flat_nets {, }]"
        write_rows
        exit
    }

    set spef [expr {[info exists ::env(TARGETS_SPEF)] ? $::env(TARGETS_SPEF) : ""}]
    if {$spef ne "" && ![file readable $spef]} {
        row $name "-" "at most $skew_max_ps ps" 0 "SPEF $spef is missing"
        write_rows
        exit
    } elseif {$spef ne ""} {
        if {[catch {read_spef $spef} message]} {
            row $name "-" "at most $skew_max_ps ps" 0 "SPEF $spef does not read: $message"
            write_rows
            exit
        }
        set parasitics "extracted"
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
    set clock_tree_built 1
    read_sdc $::env(TARGETS_SDC)
    set_propagated_clock [all_clocks]

    # Clock and latency of every flop of the top, as sign-off measures it.
    # The partitions and SRAMs are left out.
    set latency {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
                dict set latency [get_full_name $cell] [list $clock [lindex [dict values $corners] 0]]
            }
        }
    }

    # Every pair of flops that a crossing path joins, both ways. A capture
    # flop of the register file's read data has hundreds of launch flops,
    # so each capture flop's whole fan-in is searched, not its worst path.
    set worst 0.0
    set where ""
    set count 0
    foreach {from to} {clk aclk aclk clk} {
        set captures {}
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            set capture [get_full_name [get_cells -of_objects $endpoint]]
            if {![dict exists $latency $capture]} continue
            lassign [dict get $latency $capture] capture_clock capture_latency
            foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
                if {![string match */CLK [get_full_name $start]]} continue
                set launch [get_full_name [get_cells -of_objects $start]]
                if {![dict exists $latency $launch] || [dict exists $captures "$launch $capture"]} continue
                lassign [dict get $latency $launch] launch_clock launch_latency
                if {$launch_clock ne $from} continue
                dict set captures "$launch $capture" 1
                set skew [expr {1e12 * ($capture_latency - $launch_latency)}]
                incr count
                if {abs($skew) > abs($worst)} {
                    set worst $skew
                    set where "$launch to $capture"
                }
            }
        }
    }
    row $name [expr {$count ? [format "%.1f ps" $worst] : "-"}] \
        "at most $skew_max_ps ps" [expr {$count > 0 && abs($worst) <= $skew_max_ps}] \
        [expr {$count ? "$count crossing flop pairs, $parasitics, worst $where" : "no crossing path found"}]
    write_rows
    exit
}

# ============================================================================
# Table
# ============================================================================

if {$step eq "table"} {
    set misses 0
    set format "%-36s %-18s %-18s %-7s %s"
    puts [format $format Target Figure Limit Verdict Note]
    foreach part $::env(TARGETS_PARTS) {
        set path $out_dir/$part.rows
        if {![file readable $path]} {
            puts [format $format "$part targets" "-" "-" FAIL "not measured"]
            incr misses
            continue
        }
        set channel [open $path]
        set lines [split [string trim [read $channel]] "\n"]
        close $channel
        if {![llength $lines]} {
            puts [format $format "$part targets" "-" "-" FAIL "no row written"]
            incr misses
        }
        foreach line $lines {
            set fields [split $line "\t"]
            lassign $fields name figure limit verdict note
            if {[llength $fields] != 5 || $verdict ni {pass FAIL}} {
                puts [format $format "$part targets" "-" "-" FAIL "row does not parse: '$line'"]
                incr misses
                continue
            }
            puts [format $format $name $figure $limit $verdict $note]
            if {$verdict ne "pass"} {
                incr misses
            }
        }
    }

    # The whole block's share, when both levels were measured
    set counts {}
    foreach name {slvt_fold_engine slvt_ccs_top partitions} {
        if {[file readable $out_dir/$name.counts]} {
            set channel [open $out_dir/$name.counts]
            dict set counts $name [string trim [read $channel]]
            close $channel
        }
    }
    if {[dict size $counts] == 3} {
        lassign [dict get $counts slvt_fold_engine] engine_slvt engine_cells
        lassign [dict get $counts slvt_ccs_top] top_slvt top_cells
        set copies [dict get $counts partitions]
        set slvt [expr {$top_slvt + $copies * $engine_slvt}]
        set cells [expr {$top_cells + $copies * $engine_cells}]
        set share [expr {100.0 * $slvt / max(1, $cells)}]
        set verdict [expr {$cells > 0 && $share <= $slvt_max_pct ? "pass" : "FAIL"}]
        puts [format $format "SLVT share, block" [format "%.1f%%" $share] [format "at most %.0f%%" $slvt_max_pct] \
            $verdict "$slvt of $cells cells, top and $copies partitions"]
        if {$verdict ne "pass"} {
            incr misses
        }
    }

    if {$misses} {
        puts "TARGETS FAIL: $misses missed or not measured"
        exit 1
    }
    puts "TARGETS PASS"
    exit
}

error "unknown step $step"
