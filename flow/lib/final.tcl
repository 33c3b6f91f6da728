# ============================================================================
# final.tcl: fill, final database, netlist, parasitics and timing
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/report.tcl
source flow/lib/clocking.tcl

# The partition's final stage reads the database of its ECO round.
load_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "8_route"}]

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $fill_cells
check_placement -verbose
connect_supplies

# The database and the DEF are written ahead of extraction, which drops
# the router's patches from the database.
save_stage 9_final
write_def $stage_dir/9_final.def
set physical {}
foreach master [concat $fill_cells TAPCELL_ASAP7_75t_L] {
    lappend physical $master
}
write_verilog -remove_cells $physical $stage_dir/9_final.v

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $stage_dir/9_final.spef

# ============================================================================
# Timing
# ============================================================================

# The parasitics come first, since the register that stands for the mean
# arrival is chosen when the constraints are read, and again after them,
# since a load that the constraints set is timed wrongly until then.
set ::clock_tree_built 1
foreach corner $corners {
    read_spef -corner $corner $stage_dir/9_final.spef
}
read_constraints $func_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $stage_dir/9_final.spef
}

# ============================================================================
# Flavour swaps
# ============================================================================

# The ECO round's reroute leaves setup within a few ps at a few endpoints
# (run fe-36: -3.3 ps at an SRAM's write data at SS in sign-off's timing,
# -0.1 ps from rec_ready, where this session, with both corners loaded,
# reads +1.7 ps). Each cell on the worst path to an endpoint
# within the swap margin that is not SLVT takes the SLVT master of the
# same footprint, which needs no new routing and leaves the parasitics
# as extracted; a swap that takes the worst hold slack below the lesser
# of half the hold margin and its value before is undone. Extraction has
# dropped the router's patches from this session's database, so the
# swaps go to 9_final.swaps, which flow/lib/swap.tcl applies to the
# database saved above in a session of its own.
set swap_margin 8.0
set swaps 0
set swap_list {}
for {set round 0} {$round < 4} {incr round} {
    # Names first: a path object is not read again once timing changes.
    set cells {}
    foreach path [find_timing_paths -path_delay max -slack_max $swap_margin \
                      -group_path_count 100 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    set changed 0
    foreach name [lsort -unique $cells] {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        if {![regexp {^(.+)_ASAP7_75t_[LR]$} $master -> base]} continue
        # One Liberty cell for each corner, all of one name.
        set swapped [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
        if {$swapped eq ""} continue
        set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
        replace_cell $cell [get_name $swapped]
        set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
        if {$hold_after < min($hold_before, $hold_margin / 2.0)} {
            replace_cell $cell $master
            utl::info FLW 87 [format "%s: %s kept, since %s left hold at %.1f ps" $name $master [get_name $swapped] $hold_after]
            continue
        }
        utl::info FLW 87 [format "%s: %s to %s, worst hold %.1f ps" $name $master [get_name $swapped] $hold_after]
        lappend swap_list [list [[sta::sta_to_db_inst $cell] getName] [get_name $swapped]]
        incr changed
    }
    incr swaps $changed
    if {!$changed} break
}
utl::info FLW 87 "$swaps cells swapped to SLVT on paths within $swap_margin ps of setup."
set channel [open $stage_dir/9_final.swaps w]
foreach swap $swap_list {
    puts $channel $swap
}
close $channel

report_clocking $stage_dir/9_final.clock
report_stage 9_final
foreach line [report_path_classes $stage_dir/9_final.paths] {
    utl::info FLW 51 $line
}
report_tns
report_wns
