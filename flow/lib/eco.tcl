# ============================================================================
# eco.tcl: change round on the routed database
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/report.tcl
source flow/lib/clocking.tcl

load_stage 8_route
set ::clock_tree_built 1
apply_dont_use
set_parasitics
# The parasitics come first, since the register that stands for the mean
# arrival is chosen when the constraints are read, and again after them,
# since a load that the constraints set is timed wrongly until then.
foreach corner $corners {
    read_spef -corner $corner $stage_dir/8_route.spef
}
read_constraints $func_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $stage_dir/8_route.spef
}
report_tns
report_wns

# ============================================================================
# Change
# ============================================================================

# Every cell as it stands, so that the round can tell what it changed.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

global_route -start_incremental
set before [cell_states]

source flow/$block_name/eco.tcl

# Only new and resized cells may move. The others are locked while the
# placer legalizes and released after it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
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
connect_supplies

report_tns
report_wns
report_worst_slack -min

set after [cell_states]
set changed 0
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        incr changed
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        incr changed
    }
}
global_route -end_incremental

# ============================================================================
# Routing
# ============================================================================

# Rerouting only the changed nets left hundreds of spacing markers at the
# clock nets with non-default rules and stopped on pins without access
# (DRT-1231) on nets that were not touched. Every signal wire is removed
# instead, and the router starts again on the kept guides. A round that
# changed nothing keeps the routing as it is.
if {$changed > 0} {
    set rerouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    utl::info FLW 80 "ECO changed $changed cells. All $rerouted routed nets are routed again."
    set report $stage_dir/8_eco.drc
    detailed_route -output_drc $report -verbose 1
} else {
    utl::info FLW 80 "ECO changed no cell. The routing stays."
    set report $stage_dir/8_route.drc
}

set channel [open $report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set channel [open $stage_dir/8_eco.figures w]
puts $channel [format "%-13s %s" drc $markers]
puts $channel [format "%-13s %s" eco_cells $changed]
close $channel

# A round that leaves router markers is not done: its database is kept
# under another name for a look, and the stage fails.
if {$markers > 0} {
    write_db $stage_dir/8_eco.failed.odb
    utl::error FLW 82 "The ECO round left $markers routing violations (see $report)."
}
utl::info FLW 83 "The ECO round left no routing violations."

save_stage 8_eco
