# ============================================================================
# ccs_top.limits.toml: limits of the read folder's top level
# ============================================================================

kind = "block"
kit  = "asap7"

# planned size: twice the top's own estimate of 11,000 cells
cells = 22000

# static drop per rail: 2% here and 1% in the partition add up to 3%
[limits]
ir_drop_pct = 2.0

# signals up to M7, power on M8 and M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis, at full rate
[power.macro_mw]
fakeram7_256x256 = 5.0

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 1.818
uncertainty_ns = [0.008, 0.027]

# scan shift, both clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ============================================================================
# Port budgets
# ============================================================================

# ingress, west
[[timing.port]]
name      = ["in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.410]

# stream to the DMA, east
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

# sensor-trace bus, west in and east out
[[timing.port]]
name      = ["trc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.455]

# AXI4-Lite control, against aclk
[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 0.730]
output_ns = [0.0, 0.730]

# reset, scan and every port in scan shift; drivers and loads everywhere
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ============================================================================
# Throughput
# ============================================================================

# cycles_per_kbase from the workload run: about two cycles per base per engine
[[goal]]
figure = "bench_cycles_per_kbase"
max    = 2100

# ============================================================================
# Outline
# ============================================================================

# 415.26 x 394.74 um: two rows of two partitions around the spine, the
# plain channel and the east column of the packer SRAMs
[[goal]]
figure = "die_area_um2"
max    = 163921
