# ============================================================================
# fold_engine.limits.toml: limits of the fold engine partition
# ============================================================================

kind = "block"
kit  = "asap7"

# planned size: twice the partition's estimate of 21,000 cells
cells = 42000

# static drop per rail: 1% here and 2% at the top add up to 3%
[limits]
ir_drop_pct = 1.0

# the partition routes and powers M1 to M6 only
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis, at full rate
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_128x64 = 1.5
fakeram7_256x34 = 1.5

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ============================================================================
# Outline
# ============================================================================

# 174.96 um square: the frozen RTL's cells and SRAMs at 54% starting
# utilization, with the core margin
[[goal]]
figure = "die_area_um2"
max    = 30612
