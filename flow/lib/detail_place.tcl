# ============================================================================
# detail_place.tcl: timing repair and legal placement
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/report.tcl

load_stage 4_gplace
read_constraints $func_sdc
apply_dont_use
set_parasitics
release_hold_room

# Cells that global placement or repair left over a partition are first
# moved to the spine's edge, because the legalizer searches only a few
# rows. Port buffers and repeaters in the open channels stay where they
# are.
set block [ord::get_db_block]
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
        lappend partition_boxes [$inst getBBox]
    }
}
if {[llength $partition_boxes] > 0} {
    set lows {}
    set highs {}
    foreach box $partition_boxes {
        lappend lows [$box yMin]
        lappend highs [$box yMax]
    }
    set middle [expr {([tcl::mathfunc::min {*}$lows] + [tcl::mathfunc::max {*}$highs]) / 2}]
    set spine_bottom 0
    set spine_top [tcl::mathfunc::max {*}$highs]
    foreach box $partition_boxes {
        if {[$box yMax] <= $middle} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set over 0
        foreach partition $partition_boxes {
            if {$x >= [$partition xMin] && $x <= [$partition xMax] && $y >= [$partition yMin] && $y <= [$partition yMax]} {
                set over 1
            }
        }
        if {!$over} continue
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$y >= $spine_top} {
            $inst setLocation [$box xMin] [expr {$spine_top - 2 * $height}]
        } else {
            $inst setLocation [$box xMin] [expr {$spine_bottom + $height}]
        }
        incr moved
    }
    utl::info FLW 52 "Moved $moved cells from over the partitions to the spine."
}
detailed_placement
estimate_parasitics -placement

use_slvt 1
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -max_utilization $max_utilization
use_slvt 0
detailed_placement

# improve_placement moves grouped cells out of their regions, so they are
# fixed where legalization has put them and the groups are dropped.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $inst setPlacementStatus FIRM
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 5_place
foreach line [report_path_classes $stage_dir/5_place.paths] {
    utl::info FLW 51 $line
}
report_tns
report_wns

save_stage 5_place
