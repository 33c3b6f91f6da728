# ============================================================================
# global_route.tcl: global routing, congestion and repair on its wires
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/report.tcl

load_stage 6_cts
set ::clock_tree_built 1
apply_dont_use
set_parasitics

# Repair can resize a buffer where the packed stations and scan stages
# leave it no site within reach. Such buffers are removed, their nets
# joined again, and legalization runs once more.
proc legalize {reach} {
    utl::teeStringBegin
    set failed [catch {detailed_placement -max_displacement $reach} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set stranded [regexp -all -inline -line {DPL-0035\]\s+(\S+)$} $messages]
    set buffers {}
    foreach {match name} $stranded {
        if {![string match BUF* [get_property [get_cells $name] ref_name]]} {
            error $message
        }
        lappend buffers [get_cells $name]
    }
    if {![llength $buffers]} {
        error $message
    }
    utl::warn FLW 71 "Removing [llength $buffers] buffers without a legal site: [join [lmap cell $buffers {get_name $cell}]]"
    remove_buffers $buffers
    detailed_placement -max_displacement $reach
}

# ============================================================================
# Routing
# ============================================================================

foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set congestion $stage_dir/7_groute.congestion
pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose

# ============================================================================
# Repair on routed wires
# ============================================================================

# The constraints are read once the routes' wires are estimated: the
# register that stands for the mean arrival, from which the port budgets
# count, is chosen when they are read. Read before any wire, it stood up
# to tens of ps from the mean of the routed tree.
estimate_parasitics -global_routing
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# Every repair moves cells, whose nets are routed again incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
# scan_en's case is lifted here too, so that its nets are repaired.
if {$repair_on_routes || ([info exists repair_design_on_routes] && $repair_design_on_routes)} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
}
legalize $legal_displacement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
global_route -start_incremental
use_slvt 1
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -max_utilization $max_utilization
use_slvt 0
if {$repair_on_routes} {
    use_delay_cells 1
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
        -max_utilization $max_utilization
    use_delay_cells 0
}
legalize $legal_displacement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

estimate_parasitics -global_routing
report_stage 7_groute
foreach line [report_path_classes $stage_dir/7_groute.paths] {
    utl::info FLW 51 $line
}

save_stage 7_groute
