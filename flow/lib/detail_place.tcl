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

# Cells that global placement left on blocked sites, such as port buffers
# at pins over the channel, are legalized before repair, so that repair
# sees the wires that they will drive.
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
