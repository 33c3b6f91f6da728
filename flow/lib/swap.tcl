# ============================================================================
# swap.tcl: the final stage's flavour swaps applied to its database
# ============================================================================

# final.tcl decides the swaps on its extracted parasitics and lists them in
# 9_final.swaps (instance, new master), since extraction drops the
# router's patches from that session's database. Each swap keeps the
# cell's footprint and pins, so no wire changes.

source flow/lib/kit.tcl

load_stage 9_final
set block [ord::get_db_block]
set channel [open $stage_dir/9_final.swaps]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set swaps 0
foreach line $lines {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 88 "9_final.swaps: $name or $master_name is not in the database"
    }
    $inst swapMaster $master
    incr swaps
}
if {$swaps > 0} {
    save_stage 9_final
    write_def $stage_dir/9_final.def
    set physical [concat $fill_cells TAPCELL_ASAP7_75t_L]
    write_verilog -remove_cells $physical $stage_dir/9_final.v
}
utl::info FLW 88 "$swaps flavour swaps applied to the final database."
