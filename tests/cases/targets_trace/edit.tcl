# ============================================================================
# edit.tcl: one trace bit past station 1, one with three stages
# ============================================================================

set block [ord::get_db_block]

# The flop that drives an output port, through buffers and inverters
proc driving_register {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        set inst [$driver getInst]
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# trc_out_data[40] loaded straight from trc_in_data[40]
set second [driving_register "trc_out_data\[40\]"]
set data [$second findITerm D]
$data disconnect
$data connect [[$block findBTerm "trc_in_data\[40\]"] getNet]

# A third stage in front of the output buffer of trc_out_data[197]
set second [driving_register "trc_out_data\[197\]"]
set buffer [[[$block findBTerm "trc_out_data\[197\]"] getNet] getFirstOutput]
set input [[$buffer getInst] findITerm A]
set stage_in [$input getNet]
set stage_out [odb::dbNet_create $block trace_third_stage]
set third [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] trace_third_stage_reg]
lassign [$second getLocation] x y
$third setLocation $x $y
$third setPlacementStatus PLACED
[$third findITerm CLK] connect [[$second findITerm CLK] getNet]
[$third findITerm D] connect $stage_in
[$third findITerm QN] connect $stage_out
$input disconnect
$input connect $stage_out
