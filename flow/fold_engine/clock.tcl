# ============================================================================
# clock.tcl: partition clock tree
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of the registers that they exchange data with, so their clock
# pins leave the net until the register tree exists.
set sram_clocks [detach_sram_clocks]
swap_clock_gates $clock_gate_cell

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets

hang_sram_clocks $sram_clocks clk ss $clock_buffer

# ============================================================================
# Far registers
# ============================================================================

# A gated subtree of few registers gets leaves near most of them, and a
# straggler then hangs on tens of um of leaf wire (stage_well_end_reg at
# 87 um, 81 ps of clock slew at TT in run fe-20). Registers beyond reach
# of their leaf driver get a buffer beside them, in groups of neighbours.
# It is fed from the net above the leaf, so that it stands in for the
# leaf buffer and their arrival stays near that of the leaf's registers.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($clock_reach * $dbu)}]
set span  [expr {round($clock_group_span * $dbu)}]
set far_nets {}
foreach net [$block getNets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {^(SDFH|DFFHQN)} [[[$iterm getInst] getMaster] getName]]
                  && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    lassign [$driver getLocation] dx dy
    set far {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $reach} {
            lappend far $iterm
        }
    }
    if {[llength $far]} {
        lappend far_nets $net $driver $far
    }
}

set far_buffers 0
foreach {net driver far} $far_nets {
    set feed $net
    if {[string match BUF* [[$driver getMaster] getName]]} {
        set feed [[$driver findITerm A] getNet]
    }
    while {[llength $far]} {
        lassign [[[lindex $far 0] getInst] getLocation] x0 y0
        set group {}
        set rest {}
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $x0) + abs($y - $y0) <= $span} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set far $rest

        set sum_x 0
        set sum_y 0
        set pins {}
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
        }
        set x [expr {double($sum_x) / [llength $group] / $dbu}]
        set y [expr {double($sum_y) / [llength $group] / $dbu}]
        set name far_clock_buffer_$far_buffers
        insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        foreach iterm [[[lindex $group 0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set input [[$iterm getInst] findITerm A]
                $input disconnect
                $input connect $feed
            }
        }
        incr far_buffers
    }
}
utl::info FLW 67 "Registers beyond $clock_reach um of their leaf driver: $far_buffers buffers."
connect_supplies
estimate_parasitics -placement

# ============================================================================
# Port registers
# ============================================================================

hang_port_registers clk ss $clock_buffer {clk scan_en} $port_skew_margin $clock_group_span

foreach {clock chains} $scan_chains {
    restitch_by_leaf $chains $scan_row_height
}

# The chains' first and last registers are port registers too, through
# the scan ports, and the chains were stitched again above. On the
# placed database of commit 059c485 the timer finds 383 functional port
# registers, and 388 with the scan ports.
hang_port_registers clk ss $clock_buffer {clk scan_en} $port_skew_margin $clock_group_span 1

# Hardened blocks are balanced to the top's registers, and clocks that
# meet at synchronous crossings to each other.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_blocks clk ss $clock_buffer
foreach {clock reference} $balanced_clocks {
    balance_clock $clock $reference ss $delay_cell
}
detailed_placement
