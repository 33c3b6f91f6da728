# ============================================================================
# eco.tcl: one scripted change round on the final database
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/report.tcl
source flow/lib/clocking.tcl

load_stage 9_final
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
apply_dont_use
set_parasitics
foreach corner $corners {
    read_spef -corner $corner $stage_dir/9_final.spef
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

remove_fillers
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

# ============================================================================
# Routing of the changed nets
# ============================================================================

set after [cell_states]
set changed {}
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        lappend changed $name
    }
}
set nets {}
foreach name $changed {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 80 "ECO changed [llength $changed] cells and reroutes [dict size $nets] nets."
global_route -end_incremental

set report $stage_dir/eco.drc

# The router can stop on pins without an access point (DRT-1231) on nets
# that the round did not touch. Those nets lose their wires too and the
# router runs again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline -line {Pin (\S+)/(\S+) does not have access point} $messages]
    if {$attempt == 3 || ![llength $pins]} {
        error $message
    }
    foreach {match inst_name pin_name} $pins {
        set inst [[ord::get_db_block] findInst $inst_name]
        set net [[$inst findITerm $pin_name] getNet]
        utl::warn FLW 81 "Rerouting [$net getName], whose pin $inst_name/$pin_name had no access point."
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

filler_placement $fill_cells
check_placement -verbose
connect_supplies

# ============================================================================
# Result
# ============================================================================

save_stage eco
write_def $stage_dir/eco.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $stage_dir/eco.spef
foreach corner $corners {
    read_spef -corner $corner $stage_dir/eco.spef
}
report_stage eco
report_tns
report_wns

# A round that leaves router markers is not done: its database is kept for
# a look, and the stage fails.
set channel [open $report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$markers > 0} {
    utl::error FLW 82 "The ECO round left $markers routing violations (see $report)."
}
