# ============================================================================
# edit.tcl: wide channel, short trace bit and SLVT-heavy top
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# East partitions 3 um further east
set offset [expr {3 * [$block getDbUnitsPerMicron]}]
foreach name {u_eng1 u_eng3} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $offset}] $y
}

# trc_out_data[5] taken straight from trc_in_data[5]
set output [$block findBTerm "trc_out_data\[5\]"]
$output disconnect
$output connect [[$block findBTerm "trc_in_data\[5\]"] getNet]

# Two of every five LVT and RVT cells swapped to SLVT
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || ![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} continue
    if {[incr index] % 5 >= 2} continue
    set slvt [$db findMaster ${base}_ASAP7_75t_SL]
    if {$slvt ne "NULL"} {
        $inst swapMaster $slvt
    }
}
