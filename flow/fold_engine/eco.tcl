# ============================================================================
# eco.tcl: fold_engine change round on the final database
# ============================================================================

# ============================================================================
# Repair
# ============================================================================

# Repair of the last setup and hold misses on extracted parasitics. The
# beat queue's clock gates take their enables from registers, so they are
# no longer delayed here.
use_slvt 1
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -max_utilization $max_utilization
use_slvt 0
use_delay_cells 1
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
use_delay_cells 0
