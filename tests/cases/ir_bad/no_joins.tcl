# ============================================================================
# no_joins.tcl: u_eng2 without its VSS joins
# ============================================================================

set outline [[[ord::get_db_block] findInst u_eng2] getBBox]
foreach swire [[[ord::get_db_block] findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] && [$box xMax] > [$outline xMin] && [$box xMin] < [$outline xMax]
            && [$box yMax] > [$outline yMin] && [$box yMin] < [$outline yMax]} {
            odb::dbSBox_destroy $box
        }
    }
}
