# ============================================================================
# route_setup.tcl: fold_engine settings after placement, by flow stage
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffer        BUFx12_ASAP7_75t_L
set clock_gate_cell     ICGx3_ASAP7_75t_L
set delay_cell          HB4xp67_ASAP7_75t_L
set cluster_size        24
set cluster_diameter    40
set hold_margin         10
set hold_buffer_percent 20
set balanced_clocks     {}
# Registers further than this from their leaf driver get a buffer of
# their own, shared by those within the span (um)
set clock_reach         40.0
set clock_group_span    12.0
# Port registers clocked more than this after the mean (ps) get their own
# buffer, against the specification's port skew of 45.45 ps.
set port_skew_margin    25.0

# ============================================================================
# Routing and fill
# ============================================================================

set repair_on_routes    1
# Legalization reach in um after global routing (0: the placer's own)
set legal_displacement  {0 0}
set route_adjustments   {M2-M6 0.25}
set fill_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
