# ============================================================================
# setup.tcl: fold engine settings broken for the floorplan check
# ============================================================================

source flow/fold_engine/setup.tcl

# Routes above the partition's M6, chains longer than the scan targets
# allow, and more hold room than the SRAM channels hold.
set signal_layers       M2-M7
set scan_chain_max      500
set hold_room           24.0
