# ============================================================================
# rename.sed: partition netlist under another module name
# ============================================================================

# The top's four instances of fold_engine then find no module to link to.
s/^module fold_engine /module fold_engine_renamed /
