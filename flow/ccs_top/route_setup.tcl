# ============================================================================
# route_setup.tcl: ccs_top settings after placement, by flow stage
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
# The top's register tree spans the whole spine, and the partitions' outputs
# reach registers clocked up to 200 ps after them, so hold repair may add
# buffers up to half the instance count.
set hold_buffer_percent 50
set balanced_clocks     {aclk clk}
set tap_pitch           40.0
set arm_pitch           100.0
set pad_cell            BUFx4_ASAP7_75t_L
set pad_step            23.0
# The scan pins' wires down the channel are repeated, so no register is
# clocked late for them.
set late_registers      {}

# ============================================================================
# Routing and fill
# ============================================================================

# Slew and load are repaired on the global routes, with repeaters in the
# spine, the east column and the channels. Hold repair there put buffers
# at the driver end of long wires over the partitions and took setup from
# -114 to -1,004 ps (run top-8), so the top keeps the tree stage's hold
# repair and the repair round's.
set repair_on_routes    0
set repair_design_on_routes 1
# Cells resized in the packed stations and scan stages may have to move
# far to find a site, so legalization reaches 200 by 100 um.
set legal_displacement  {200 100}
set route_adjustments   {M2-M7 0.25}
set fill_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
