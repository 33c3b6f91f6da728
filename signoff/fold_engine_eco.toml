# ============================================================================
# fold_engine_eco.toml: sign-off configuration of the changed fold engine
# ============================================================================

include = "signoff/fold_engine.limits.toml"
design  = "designs/fold_engine_eco.json"
patience = 4

[files]
synth = "build/fold_engine/eco/1_synth.v"
odb   = "build/fold_engine/eco/9_final.odb"
gds   = "build/fold_engine/eco/9_final.gds"

# ============================================================================
# Frozen design
# ============================================================================

# The late change only adds cells beside the frozen ones. The old logic of
# the endpoints that it changes is removed, and so are the cells listed.
[frozen]
start  = "build/fold_engine/9_final.odb"
keep   = ["pins", "pin_order", "outline", "placement"]
except = ["_76975_", "_76976_", "_76977_", "_76978_", "_89349_", "_89350_", "_89351_", "_89352_", "_89353_",
          "_89354_", "_89471_"]
reason = "gates of the frozen logic that fed only the endpoints which the late change rewires (the accumulator's update queue count and its two entry clock gates), removed by the ECO round"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

# in the bench only, through the top level around the partition
[[macro]]
name = "fakeram7_256x256"

# the kit ships an empty stub for this one
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fold_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fold_engine.shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and their chains stitched after placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["rec_data[100]", "rec_data[101]", "rec_data[115]", "rec_data[116]", "rec_data[117]", "rec_data[118]",
          "rec_data[119]", "rec_data[120]", "rec_data[121]", "rec_data[122]", "rec_data[123]", "rec_data[126]"]
reason = "record bits that no record type sets: the two low bits of a consensus record's first position, a multiple of four, bits 123:115, and bit 126 of every type code"

# ============================================================================
# Port budgets
# ============================================================================

# Measured on the placed tops of runs top-3 and top-5 as the top's share
# of each path through a partition pin, the larger of the two. The scan
# pins meet a register stage of the top in the spine, so their budgets
# are set at a third of the period until the top is measured with them.

# The hold budgets (the first figure of an input) are about half the
# earliest arrival that the flat timing at FF measured on runs fe-28 and
# top-28, from the partition's mean register arrival (floorplan section
# 5.1). They hold in scan shift too, where the same registers and wires
# drive the pins.

[[timing.port]]
name     = ["beat_valid"]
modes    = ["func"]
input_ns = [0.040, 0.620]

[[timing.port]]
name     = ["beat_data*"]
modes    = ["func"]
input_ns = [0.020, 0.620]

[[timing.port]]
name      = ["beat_ready"]
modes     = ["func"]
output_ns = [0.0, 0.660]

[[timing.port]]
name     = ["rec_ready"]
modes    = ["func"]
input_ns = [0.030, 0.280]

[[timing.port]]
name      = ["rec_valid", "rec_last", "rec_data*"]
modes     = ["func"]
output_ns = [0.0, 0.540]

[[timing.port]]
name     = ["cfg_*"]
modes    = ["func"]
input_ns = [0.040, 0.370]

[[timing.port]]
name      = ["evt_*"]
modes     = ["func"]
output_ns = [0.0, 0.150]

[[timing.port]]
name     = ["rst_n", "scan_en"]
modes    = ["func"]
input_ns = [0.060, 0.550]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.020, 0.300]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.300]

# the hold budgets in scan shift, in percent of its 10 ns period
[[timing.port]]
name      = ["beat_valid", "cfg_*"]
modes     = ["shift"]
input_pct = [0.4, 40.0]

[[timing.port]]
name      = ["beat_data*", "scan_in*"]
modes     = ["shift"]
input_pct = [0.2, 40.0]

[[timing.port]]
name      = ["rec_ready"]
modes     = ["shift"]
input_pct = [0.3, 40.0]

[[timing.port]]
name      = ["rst_n"]
modes     = ["shift"]
input_pct = [0.6, 40.0]

# every port in scan shift, and the drivers and loads everywhere
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ============================================================================
# Power
# ============================================================================

# Supply points at the V6 arrays where the top's M7 straps cross the
# partition's M6 pins (instance u_eng0, R0), 512 a net. The other
# orientations see the same strap pitch. Points generated by
# scripts/power_sources.py partition from the top's DEF.
[power]
sources.VDD = [
    ["M6", 2.736, 1.977],
    ["M6", 13.536, 1.977],
    ["M6", 24.336, 1.977],
    ["M6", 35.136, 1.977],
    ["M6", 45.936, 1.977],
    ["M6", 56.736, 1.977],
    ["M6", 67.536, 1.977],
    ["M6", 78.336, 1.977],
    ["M6", 89.136, 1.977],
    ["M6", 99.936, 1.977],
    ["M6", 110.736, 1.977],
    ["M6", 121.536, 1.977],
    ["M6", 132.336, 1.977],
    ["M6", 143.136, 1.977],
    ["M6", 153.936, 1.977],
    ["M6", 164.736, 1.977],
    ["M6", 2.736, 7.377],
    ["M6", 13.536, 7.377],
    ["M6", 24.336, 7.377],
    ["M6", 35.136, 7.377],
    ["M6", 45.936, 7.377],
    ["M6", 56.736, 7.377],
    ["M6", 67.536, 7.377],
    ["M6", 78.336, 7.377],
    ["M6", 89.136, 7.377],
    ["M6", 99.936, 7.377],
    ["M6", 110.736, 7.377],
    ["M6", 121.536, 7.377],
    ["M6", 132.336, 7.377],
    ["M6", 143.136, 7.377],
    ["M6", 153.936, 7.377],
    ["M6", 164.736, 7.377],
    ["M6", 2.736, 12.777],
    ["M6", 13.536, 12.777],
    ["M6", 24.336, 12.777],
    ["M6", 35.136, 12.777],
    ["M6", 45.936, 12.777],
    ["M6", 56.736, 12.777],
    ["M6", 67.536, 12.777],
    ["M6", 78.336, 12.777],
    ["M6", 89.136, 12.777],
    ["M6", 99.936, 12.777],
    ["M6", 110.736, 12.777],
    ["M6", 121.536, 12.777],
    ["M6", 132.336, 12.777],
    ["M6", 143.136, 12.777],
    ["M6", 153.936, 12.777],
    ["M6", 164.736, 12.777],
    ["M6", 2.736, 18.177],
    ["M6", 13.536, 18.177],
    ["M6", 24.336, 18.177],
    ["M6", 35.136, 18.177],
    ["M6", 45.936, 18.177],
    ["M6", 56.736, 18.177],
    ["M6", 67.536, 18.177],
    ["M6", 78.336, 18.177],
    ["M6", 89.136, 18.177],
    ["M6", 99.936, 18.177],
    ["M6", 110.736, 18.177],
    ["M6", 121.536, 18.177],
    ["M6", 132.336, 18.177],
    ["M6", 143.136, 18.177],
    ["M6", 153.936, 18.177],
    ["M6", 164.736, 18.177],
    ["M6", 2.736, 23.577],
    ["M6", 13.536, 23.577],
    ["M6", 24.336, 23.577],
    ["M6", 35.136, 23.577],
    ["M6", 45.936, 23.577],
    ["M6", 56.736, 23.577],
    ["M6", 67.536, 23.577],
    ["M6", 78.336, 23.577],
    ["M6", 89.136, 23.577],
    ["M6", 99.936, 23.577],
    ["M6", 110.736, 23.577],
    ["M6", 121.536, 23.577],
    ["M6", 132.336, 23.577],
    ["M6", 143.136, 23.577],
    ["M6", 153.936, 23.577],
    ["M6", 164.736, 23.577],
    ["M6", 2.736, 28.977],
    ["M6", 13.536, 28.977],
    ["M6", 24.336, 28.977],
    ["M6", 35.136, 28.977],
    ["M6", 45.936, 28.977],
    ["M6", 56.736, 28.977],
    ["M6", 67.536, 28.977],
    ["M6", 78.336, 28.977],
    ["M6", 89.136, 28.977],
    ["M6", 99.936, 28.977],
    ["M6", 110.736, 28.977],
    ["M6", 121.536, 28.977],
    ["M6", 132.336, 28.977],
    ["M6", 143.136, 28.977],
    ["M6", 153.936, 28.977],
    ["M6", 164.736, 28.977],
    ["M6", 2.736, 34.377],
    ["M6", 13.536, 34.377],
    ["M6", 24.336, 34.377],
    ["M6", 35.136, 34.377],
    ["M6", 45.936, 34.377],
    ["M6", 56.736, 34.377],
    ["M6", 67.536, 34.377],
    ["M6", 78.336, 34.377],
    ["M6", 89.136, 34.377],
    ["M6", 99.936, 34.377],
    ["M6", 110.736, 34.377],
    ["M6", 121.536, 34.377],
    ["M6", 132.336, 34.377],
    ["M6", 143.136, 34.377],
    ["M6", 153.936, 34.377],
    ["M6", 164.736, 34.377],
    ["M6", 2.736, 39.777],
    ["M6", 13.536, 39.777],
    ["M6", 24.336, 39.777],
    ["M6", 35.136, 39.777],
    ["M6", 45.936, 39.777],
    ["M6", 56.736, 39.777],
    ["M6", 67.536, 39.777],
    ["M6", 78.336, 39.777],
    ["M6", 89.136, 39.777],
    ["M6", 99.936, 39.777],
    ["M6", 110.736, 39.777],
    ["M6", 121.536, 39.777],
    ["M6", 132.336, 39.777],
    ["M6", 143.136, 39.777],
    ["M6", 153.936, 39.777],
    ["M6", 164.736, 39.777],
    ["M6", 2.736, 45.177],
    ["M6", 13.536, 45.177],
    ["M6", 24.336, 45.177],
    ["M6", 35.136, 45.177],
    ["M6", 45.936, 45.177],
    ["M6", 56.736, 45.177],
    ["M6", 67.536, 45.177],
    ["M6", 78.336, 45.177],
    ["M6", 89.136, 45.177],
    ["M6", 99.936, 45.177],
    ["M6", 110.736, 45.177],
    ["M6", 121.536, 45.177],
    ["M6", 132.336, 45.177],
    ["M6", 143.136, 45.177],
    ["M6", 153.936, 45.177],
    ["M6", 164.736, 45.177],
    ["M6", 2.736, 50.577],
    ["M6", 13.536, 50.577],
    ["M6", 24.336, 50.577],
    ["M6", 35.136, 50.577],
    ["M6", 45.936, 50.577],
    ["M6", 56.736, 50.577],
    ["M6", 67.536, 50.577],
    ["M6", 78.336, 50.577],
    ["M6", 89.136, 50.577],
    ["M6", 99.936, 50.577],
    ["M6", 110.736, 50.577],
    ["M6", 121.536, 50.577],
    ["M6", 132.336, 50.577],
    ["M6", 143.136, 50.577],
    ["M6", 153.936, 50.577],
    ["M6", 164.736, 50.577],
    ["M6", 2.736, 55.977],
    ["M6", 13.536, 55.977],
    ["M6", 24.336, 55.977],
    ["M6", 35.136, 55.977],
    ["M6", 45.936, 55.977],
    ["M6", 56.736, 55.977],
    ["M6", 67.536, 55.977],
    ["M6", 78.336, 55.977],
    ["M6", 89.136, 55.977],
    ["M6", 99.936, 55.977],
    ["M6", 110.736, 55.977],
    ["M6", 121.536, 55.977],
    ["M6", 132.336, 55.977],
    ["M6", 143.136, 55.977],
    ["M6", 153.936, 55.977],
    ["M6", 164.736, 55.977],
    ["M6", 2.736, 61.377],
    ["M6", 13.536, 61.377],
    ["M6", 24.336, 61.377],
    ["M6", 35.136, 61.377],
    ["M6", 45.936, 61.377],
    ["M6", 56.736, 61.377],
    ["M6", 67.536, 61.377],
    ["M6", 78.336, 61.377],
    ["M6", 89.136, 61.377],
    ["M6", 99.936, 61.377],
    ["M6", 110.736, 61.377],
    ["M6", 121.536, 61.377],
    ["M6", 132.336, 61.377],
    ["M6", 143.136, 61.377],
    ["M6", 153.936, 61.377],
    ["M6", 164.736, 61.377],
    ["M6", 2.736, 66.777],
    ["M6", 13.536, 66.777],
    ["M6", 24.336, 66.777],
    ["M6", 35.136, 66.777],
    ["M6", 45.936, 66.777],
    ["M6", 56.736, 66.777],
    ["M6", 67.536, 66.777],
    ["M6", 78.336, 66.777],
    ["M6", 89.136, 66.777],
    ["M6", 99.936, 66.777],
    ["M6", 110.736, 66.777],
    ["M6", 121.536, 66.777],
    ["M6", 132.336, 66.777],
    ["M6", 143.136, 66.777],
    ["M6", 153.936, 66.777],
    ["M6", 164.736, 66.777],
    ["M6", 2.736, 72.177],
    ["M6", 13.536, 72.177],
    ["M6", 24.336, 72.177],
    ["M6", 35.136, 72.177],
    ["M6", 45.936, 72.177],
    ["M6", 56.736, 72.177],
    ["M6", 67.536, 72.177],
    ["M6", 78.336, 72.177],
    ["M6", 89.136, 72.177],
    ["M6", 99.936, 72.177],
    ["M6", 110.736, 72.177],
    ["M6", 121.536, 72.177],
    ["M6", 132.336, 72.177],
    ["M6", 143.136, 72.177],
    ["M6", 153.936, 72.177],
    ["M6", 164.736, 72.177],
    ["M6", 2.736, 77.577],
    ["M6", 13.536, 77.577],
    ["M6", 24.336, 77.577],
    ["M6", 35.136, 77.577],
    ["M6", 45.936, 77.577],
    ["M6", 56.736, 77.577],
    ["M6", 67.536, 77.577],
    ["M6", 78.336, 77.577],
    ["M6", 89.136, 77.577],
    ["M6", 99.936, 77.577],
    ["M6", 110.736, 77.577],
    ["M6", 121.536, 77.577],
    ["M6", 132.336, 77.577],
    ["M6", 143.136, 77.577],
    ["M6", 153.936, 77.577],
    ["M6", 164.736, 77.577],
    ["M6", 2.736, 82.977],
    ["M6", 13.536, 82.977],
    ["M6", 24.336, 82.977],
    ["M6", 35.136, 82.977],
    ["M6", 45.936, 82.977],
    ["M6", 56.736, 82.977],
    ["M6", 67.536, 82.977],
    ["M6", 78.336, 82.977],
    ["M6", 89.136, 82.977],
    ["M6", 99.936, 82.977],
    ["M6", 110.736, 82.977],
    ["M6", 121.536, 82.977],
    ["M6", 132.336, 82.977],
    ["M6", 143.136, 82.977],
    ["M6", 153.936, 82.977],
    ["M6", 164.736, 82.977],
    ["M6", 2.736, 88.377],
    ["M6", 13.536, 88.377],
    ["M6", 24.336, 88.377],
    ["M6", 35.136, 88.377],
    ["M6", 45.936, 88.377],
    ["M6", 56.736, 88.377],
    ["M6", 67.536, 88.377],
    ["M6", 78.336, 88.377],
    ["M6", 89.136, 88.377],
    ["M6", 99.936, 88.377],
    ["M6", 110.736, 88.377],
    ["M6", 121.536, 88.377],
    ["M6", 132.336, 88.377],
    ["M6", 143.136, 88.377],
    ["M6", 153.936, 88.377],
    ["M6", 164.736, 88.377],
    ["M6", 2.736, 93.777],
    ["M6", 13.536, 93.777],
    ["M6", 24.336, 93.777],
    ["M6", 35.136, 93.777],
    ["M6", 45.936, 93.777],
    ["M6", 56.736, 93.777],
    ["M6", 67.536, 93.777],
    ["M6", 78.336, 93.777],
    ["M6", 89.136, 93.777],
    ["M6", 99.936, 93.777],
    ["M6", 110.736, 93.777],
    ["M6", 121.536, 93.777],
    ["M6", 132.336, 93.777],
    ["M6", 143.136, 93.777],
    ["M6", 153.936, 93.777],
    ["M6", 164.736, 93.777],
    ["M6", 2.736, 99.177],
    ["M6", 13.536, 99.177],
    ["M6", 24.336, 99.177],
    ["M6", 35.136, 99.177],
    ["M6", 45.936, 99.177],
    ["M6", 56.736, 99.177],
    ["M6", 67.536, 99.177],
    ["M6", 78.336, 99.177],
    ["M6", 89.136, 99.177],
    ["M6", 99.936, 99.177],
    ["M6", 110.736, 99.177],
    ["M6", 121.536, 99.177],
    ["M6", 132.336, 99.177],
    ["M6", 143.136, 99.177],
    ["M6", 153.936, 99.177],
    ["M6", 164.736, 99.177],
    ["M6", 2.736, 104.577],
    ["M6", 13.536, 104.577],
    ["M6", 24.336, 104.577],
    ["M6", 35.136, 104.577],
    ["M6", 45.936, 104.577],
    ["M6", 56.736, 104.577],
    ["M6", 67.536, 104.577],
    ["M6", 78.336, 104.577],
    ["M6", 89.136, 104.577],
    ["M6", 99.936, 104.577],
    ["M6", 110.736, 104.577],
    ["M6", 121.536, 104.577],
    ["M6", 132.336, 104.577],
    ["M6", 143.136, 104.577],
    ["M6", 153.936, 104.577],
    ["M6", 164.736, 104.577],
    ["M6", 2.736, 109.977],
    ["M6", 13.536, 109.977],
    ["M6", 24.336, 109.977],
    ["M6", 35.136, 109.977],
    ["M6", 45.936, 109.977],
    ["M6", 56.736, 109.977],
    ["M6", 67.536, 109.977],
    ["M6", 78.336, 109.977],
    ["M6", 89.136, 109.977],
    ["M6", 99.936, 109.977],
    ["M6", 110.736, 109.977],
    ["M6", 121.536, 109.977],
    ["M6", 132.336, 109.977],
    ["M6", 143.136, 109.977],
    ["M6", 153.936, 109.977],
    ["M6", 164.736, 109.977],
    ["M6", 2.736, 115.377],
    ["M6", 13.536, 115.377],
    ["M6", 24.336, 115.377],
    ["M6", 35.136, 115.377],
    ["M6", 45.936, 115.377],
    ["M6", 56.736, 115.377],
    ["M6", 67.536, 115.377],
    ["M6", 78.336, 115.377],
    ["M6", 89.136, 115.377],
    ["M6", 99.936, 115.377],
    ["M6", 110.736, 115.377],
    ["M6", 121.536, 115.377],
    ["M6", 132.336, 115.377],
    ["M6", 143.136, 115.377],
    ["M6", 153.936, 115.377],
    ["M6", 164.736, 115.377],
    ["M6", 2.736, 120.777],
    ["M6", 13.536, 120.777],
    ["M6", 24.336, 120.777],
    ["M6", 35.136, 120.777],
    ["M6", 45.936, 120.777],
    ["M6", 56.736, 120.777],
    ["M6", 67.536, 120.777],
    ["M6", 78.336, 120.777],
    ["M6", 89.136, 120.777],
    ["M6", 99.936, 120.777],
    ["M6", 110.736, 120.777],
    ["M6", 121.536, 120.777],
    ["M6", 132.336, 120.777],
    ["M6", 143.136, 120.777],
    ["M6", 153.936, 120.777],
    ["M6", 164.736, 120.777],
    ["M6", 2.736, 126.177],
    ["M6", 13.536, 126.177],
    ["M6", 24.336, 126.177],
    ["M6", 35.136, 126.177],
    ["M6", 45.936, 126.177],
    ["M6", 56.736, 126.177],
    ["M6", 67.536, 126.177],
    ["M6", 78.336, 126.177],
    ["M6", 89.136, 126.177],
    ["M6", 99.936, 126.177],
    ["M6", 110.736, 126.177],
    ["M6", 121.536, 126.177],
    ["M6", 132.336, 126.177],
    ["M6", 143.136, 126.177],
    ["M6", 153.936, 126.177],
    ["M6", 164.736, 126.177],
    ["M6", 2.736, 131.577],
    ["M6", 13.536, 131.577],
    ["M6", 24.336, 131.577],
    ["M6", 35.136, 131.577],
    ["M6", 45.936, 131.577],
    ["M6", 56.736, 131.577],
    ["M6", 67.536, 131.577],
    ["M6", 78.336, 131.577],
    ["M6", 89.136, 131.577],
    ["M6", 99.936, 131.577],
    ["M6", 110.736, 131.577],
    ["M6", 121.536, 131.577],
    ["M6", 132.336, 131.577],
    ["M6", 143.136, 131.577],
    ["M6", 153.936, 131.577],
    ["M6", 164.736, 131.577],
    ["M6", 2.736, 136.977],
    ["M6", 13.536, 136.977],
    ["M6", 24.336, 136.977],
    ["M6", 35.136, 136.977],
    ["M6", 45.936, 136.977],
    ["M6", 56.736, 136.977],
    ["M6", 67.536, 136.977],
    ["M6", 78.336, 136.977],
    ["M6", 89.136, 136.977],
    ["M6", 99.936, 136.977],
    ["M6", 110.736, 136.977],
    ["M6", 121.536, 136.977],
    ["M6", 132.336, 136.977],
    ["M6", 143.136, 136.977],
    ["M6", 153.936, 136.977],
    ["M6", 164.736, 136.977],
    ["M6", 2.736, 142.377],
    ["M6", 13.536, 142.377],
    ["M6", 24.336, 142.377],
    ["M6", 35.136, 142.377],
    ["M6", 45.936, 142.377],
    ["M6", 56.736, 142.377],
    ["M6", 67.536, 142.377],
    ["M6", 78.336, 142.377],
    ["M6", 89.136, 142.377],
    ["M6", 99.936, 142.377],
    ["M6", 110.736, 142.377],
    ["M6", 121.536, 142.377],
    ["M6", 132.336, 142.377],
    ["M6", 143.136, 142.377],
    ["M6", 153.936, 142.377],
    ["M6", 164.736, 142.377],
    ["M6", 2.736, 147.777],
    ["M6", 13.536, 147.777],
    ["M6", 24.336, 147.777],
    ["M6", 35.136, 147.777],
    ["M6", 45.936, 147.777],
    ["M6", 56.736, 147.777],
    ["M6", 67.536, 147.777],
    ["M6", 78.336, 147.777],
    ["M6", 89.136, 147.777],
    ["M6", 99.936, 147.777],
    ["M6", 110.736, 147.777],
    ["M6", 121.536, 147.777],
    ["M6", 132.336, 147.777],
    ["M6", 143.136, 147.777],
    ["M6", 153.936, 147.777],
    ["M6", 164.736, 147.777],
    ["M6", 2.736, 153.177],
    ["M6", 13.536, 153.177],
    ["M6", 24.336, 153.177],
    ["M6", 35.136, 153.177],
    ["M6", 45.936, 153.177],
    ["M6", 56.736, 153.177],
    ["M6", 67.536, 153.177],
    ["M6", 78.336, 153.177],
    ["M6", 89.136, 153.177],
    ["M6", 99.936, 153.177],
    ["M6", 110.736, 153.177],
    ["M6", 121.536, 153.177],
    ["M6", 132.336, 153.177],
    ["M6", 143.136, 153.177],
    ["M6", 153.936, 153.177],
    ["M6", 164.736, 153.177],
    ["M6", 2.736, 158.577],
    ["M6", 13.536, 158.577],
    ["M6", 24.336, 158.577],
    ["M6", 35.136, 158.577],
    ["M6", 45.936, 158.577],
    ["M6", 56.736, 158.577],
    ["M6", 67.536, 158.577],
    ["M6", 78.336, 158.577],
    ["M6", 89.136, 158.577],
    ["M6", 99.936, 158.577],
    ["M6", 110.736, 158.577],
    ["M6", 121.536, 158.577],
    ["M6", 132.336, 158.577],
    ["M6", 143.136, 158.577],
    ["M6", 153.936, 158.577],
    ["M6", 164.736, 158.577],
    ["M6", 2.736, 163.977],
    ["M6", 13.536, 163.977],
    ["M6", 24.336, 163.977],
    ["M6", 35.136, 163.977],
    ["M6", 45.936, 163.977],
    ["M6", 56.736, 163.977],
    ["M6", 67.536, 163.977],
    ["M6", 78.336, 163.977],
    ["M6", 89.136, 163.977],
    ["M6", 99.936, 163.977],
    ["M6", 110.736, 163.977],
    ["M6", 121.536, 163.977],
    ["M6", 132.336, 163.977],
    ["M6", 143.136, 163.977],
    ["M6", 153.936, 163.977],
    ["M6", 164.736, 163.977],
    ["M6", 2.736, 169.377],
    ["M6", 13.536, 169.377],
    ["M6", 24.336, 169.377],
    ["M6", 35.136, 169.377],
    ["M6", 45.936, 169.377],
    ["M6", 56.736, 169.377],
    ["M6", 67.536, 169.377],
    ["M6", 78.336, 169.377],
    ["M6", 89.136, 169.377],
    ["M6", 99.936, 169.377],
    ["M6", 110.736, 169.377],
    ["M6", 121.536, 169.377],
    ["M6", 132.336, 169.377],
    ["M6", 143.136, 169.377],
    ["M6", 153.936, 169.377],
    ["M6", 164.736, 169.377],
]
sources.VSS = [
    ["M6", 2.000, 1.593],
    ["M6", 12.800, 1.593],
    ["M6", 23.600, 1.593],
    ["M6", 34.400, 1.593],
    ["M6", 45.200, 1.593],
    ["M6", 56.000, 1.593],
    ["M6", 66.800, 1.593],
    ["M6", 77.600, 1.593],
    ["M6", 88.400, 1.593],
    ["M6", 99.200, 1.593],
    ["M6", 110.000, 1.593],
    ["M6", 120.800, 1.593],
    ["M6", 131.600, 1.593],
    ["M6", 142.400, 1.593],
    ["M6", 153.200, 1.593],
    ["M6", 164.000, 1.593],
    ["M6", 2.000, 6.993],
    ["M6", 12.800, 6.993],
    ["M6", 23.600, 6.993],
    ["M6", 34.400, 6.993],
    ["M6", 45.200, 6.993],
    ["M6", 56.000, 6.993],
    ["M6", 66.800, 6.993],
    ["M6", 77.600, 6.993],
    ["M6", 88.400, 6.993],
    ["M6", 99.200, 6.993],
    ["M6", 110.000, 6.993],
    ["M6", 120.800, 6.993],
    ["M6", 131.600, 6.993],
    ["M6", 142.400, 6.993],
    ["M6", 153.200, 6.993],
    ["M6", 164.000, 6.993],
    ["M6", 2.000, 12.393],
    ["M6", 12.800, 12.393],
    ["M6", 23.600, 12.393],
    ["M6", 34.400, 12.393],
    ["M6", 45.200, 12.393],
    ["M6", 56.000, 12.393],
    ["M6", 66.800, 12.393],
    ["M6", 77.600, 12.393],
    ["M6", 88.400, 12.393],
    ["M6", 99.200, 12.393],
    ["M6", 110.000, 12.393],
    ["M6", 120.800, 12.393],
    ["M6", 131.600, 12.393],
    ["M6", 142.400, 12.393],
    ["M6", 153.200, 12.393],
    ["M6", 164.000, 12.393],
    ["M6", 2.000, 17.793],
    ["M6", 12.800, 17.793],
    ["M6", 23.600, 17.793],
    ["M6", 34.400, 17.793],
    ["M6", 45.200, 17.793],
    ["M6", 56.000, 17.793],
    ["M6", 66.800, 17.793],
    ["M6", 77.600, 17.793],
    ["M6", 88.400, 17.793],
    ["M6", 99.200, 17.793],
    ["M6", 110.000, 17.793],
    ["M6", 120.800, 17.793],
    ["M6", 131.600, 17.793],
    ["M6", 142.400, 17.793],
    ["M6", 153.200, 17.793],
    ["M6", 164.000, 17.793],
    ["M6", 2.000, 23.193],
    ["M6", 12.800, 23.193],
    ["M6", 23.600, 23.193],
    ["M6", 34.400, 23.193],
    ["M6", 45.200, 23.193],
    ["M6", 56.000, 23.193],
    ["M6", 66.800, 23.193],
    ["M6", 77.600, 23.193],
    ["M6", 88.400, 23.193],
    ["M6", 99.200, 23.193],
    ["M6", 110.000, 23.193],
    ["M6", 120.800, 23.193],
    ["M6", 131.600, 23.193],
    ["M6", 142.400, 23.193],
    ["M6", 153.200, 23.193],
    ["M6", 164.000, 23.193],
    ["M6", 2.000, 28.593],
    ["M6", 12.800, 28.593],
    ["M6", 23.600, 28.593],
    ["M6", 34.400, 28.593],
    ["M6", 45.200, 28.593],
    ["M6", 56.000, 28.593],
    ["M6", 66.800, 28.593],
    ["M6", 77.600, 28.593],
    ["M6", 88.400, 28.593],
    ["M6", 99.200, 28.593],
    ["M6", 110.000, 28.593],
    ["M6", 120.800, 28.593],
    ["M6", 131.600, 28.593],
    ["M6", 142.400, 28.593],
    ["M6", 153.200, 28.593],
    ["M6", 164.000, 28.593],
    ["M6", 2.000, 33.993],
    ["M6", 12.800, 33.993],
    ["M6", 23.600, 33.993],
    ["M6", 34.400, 33.993],
    ["M6", 45.200, 33.993],
    ["M6", 56.000, 33.993],
    ["M6", 66.800, 33.993],
    ["M6", 77.600, 33.993],
    ["M6", 88.400, 33.993],
    ["M6", 99.200, 33.993],
    ["M6", 110.000, 33.993],
    ["M6", 120.800, 33.993],
    ["M6", 131.600, 33.993],
    ["M6", 142.400, 33.993],
    ["M6", 153.200, 33.993],
    ["M6", 164.000, 33.993],
    ["M6", 2.000, 39.393],
    ["M6", 12.800, 39.393],
    ["M6", 23.600, 39.393],
    ["M6", 34.400, 39.393],
    ["M6", 45.200, 39.393],
    ["M6", 56.000, 39.393],
    ["M6", 66.800, 39.393],
    ["M6", 77.600, 39.393],
    ["M6", 88.400, 39.393],
    ["M6", 99.200, 39.393],
    ["M6", 110.000, 39.393],
    ["M6", 120.800, 39.393],
    ["M6", 131.600, 39.393],
    ["M6", 142.400, 39.393],
    ["M6", 153.200, 39.393],
    ["M6", 164.000, 39.393],
    ["M6", 2.000, 44.793],
    ["M6", 12.800, 44.793],
    ["M6", 23.600, 44.793],
    ["M6", 34.400, 44.793],
    ["M6", 45.200, 44.793],
    ["M6", 56.000, 44.793],
    ["M6", 66.800, 44.793],
    ["M6", 77.600, 44.793],
    ["M6", 88.400, 44.793],
    ["M6", 99.200, 44.793],
    ["M6", 110.000, 44.793],
    ["M6", 120.800, 44.793],
    ["M6", 131.600, 44.793],
    ["M6", 142.400, 44.793],
    ["M6", 153.200, 44.793],
    ["M6", 164.000, 44.793],
    ["M6", 2.000, 50.193],
    ["M6", 12.800, 50.193],
    ["M6", 23.600, 50.193],
    ["M6", 34.400, 50.193],
    ["M6", 45.200, 50.193],
    ["M6", 56.000, 50.193],
    ["M6", 66.800, 50.193],
    ["M6", 77.600, 50.193],
    ["M6", 88.400, 50.193],
    ["M6", 99.200, 50.193],
    ["M6", 110.000, 50.193],
    ["M6", 120.800, 50.193],
    ["M6", 131.600, 50.193],
    ["M6", 142.400, 50.193],
    ["M6", 153.200, 50.193],
    ["M6", 164.000, 50.193],
    ["M6", 2.000, 55.593],
    ["M6", 12.800, 55.593],
    ["M6", 23.600, 55.593],
    ["M6", 34.400, 55.593],
    ["M6", 45.200, 55.593],
    ["M6", 56.000, 55.593],
    ["M6", 66.800, 55.593],
    ["M6", 77.600, 55.593],
    ["M6", 88.400, 55.593],
    ["M6", 99.200, 55.593],
    ["M6", 110.000, 55.593],
    ["M6", 120.800, 55.593],
    ["M6", 131.600, 55.593],
    ["M6", 142.400, 55.593],
    ["M6", 153.200, 55.593],
    ["M6", 164.000, 55.593],
    ["M6", 2.000, 60.993],
    ["M6", 12.800, 60.993],
    ["M6", 23.600, 60.993],
    ["M6", 34.400, 60.993],
    ["M6", 45.200, 60.993],
    ["M6", 56.000, 60.993],
    ["M6", 66.800, 60.993],
    ["M6", 77.600, 60.993],
    ["M6", 88.400, 60.993],
    ["M6", 99.200, 60.993],
    ["M6", 110.000, 60.993],
    ["M6", 120.800, 60.993],
    ["M6", 131.600, 60.993],
    ["M6", 142.400, 60.993],
    ["M6", 153.200, 60.993],
    ["M6", 164.000, 60.993],
    ["M6", 2.000, 66.393],
    ["M6", 12.800, 66.393],
    ["M6", 23.600, 66.393],
    ["M6", 34.400, 66.393],
    ["M6", 45.200, 66.393],
    ["M6", 56.000, 66.393],
    ["M6", 66.800, 66.393],
    ["M6", 77.600, 66.393],
    ["M6", 88.400, 66.393],
    ["M6", 99.200, 66.393],
    ["M6", 110.000, 66.393],
    ["M6", 120.800, 66.393],
    ["M6", 131.600, 66.393],
    ["M6", 142.400, 66.393],
    ["M6", 153.200, 66.393],
    ["M6", 164.000, 66.393],
    ["M6", 2.000, 71.793],
    ["M6", 12.800, 71.793],
    ["M6", 23.600, 71.793],
    ["M6", 34.400, 71.793],
    ["M6", 45.200, 71.793],
    ["M6", 56.000, 71.793],
    ["M6", 66.800, 71.793],
    ["M6", 77.600, 71.793],
    ["M6", 88.400, 71.793],
    ["M6", 99.200, 71.793],
    ["M6", 110.000, 71.793],
    ["M6", 120.800, 71.793],
    ["M6", 131.600, 71.793],
    ["M6", 142.400, 71.793],
    ["M6", 153.200, 71.793],
    ["M6", 164.000, 71.793],
    ["M6", 2.000, 77.193],
    ["M6", 12.800, 77.193],
    ["M6", 23.600, 77.193],
    ["M6", 34.400, 77.193],
    ["M6", 45.200, 77.193],
    ["M6", 56.000, 77.193],
    ["M6", 66.800, 77.193],
    ["M6", 77.600, 77.193],
    ["M6", 88.400, 77.193],
    ["M6", 99.200, 77.193],
    ["M6", 110.000, 77.193],
    ["M6", 120.800, 77.193],
    ["M6", 131.600, 77.193],
    ["M6", 142.400, 77.193],
    ["M6", 153.200, 77.193],
    ["M6", 164.000, 77.193],
    ["M6", 2.000, 82.593],
    ["M6", 12.800, 82.593],
    ["M6", 23.600, 82.593],
    ["M6", 34.400, 82.593],
    ["M6", 45.200, 82.593],
    ["M6", 56.000, 82.593],
    ["M6", 66.800, 82.593],
    ["M6", 77.600, 82.593],
    ["M6", 88.400, 82.593],
    ["M6", 99.200, 82.593],
    ["M6", 110.000, 82.593],
    ["M6", 120.800, 82.593],
    ["M6", 131.600, 82.593],
    ["M6", 142.400, 82.593],
    ["M6", 153.200, 82.593],
    ["M6", 164.000, 82.593],
    ["M6", 2.000, 87.993],
    ["M6", 12.800, 87.993],
    ["M6", 23.600, 87.993],
    ["M6", 34.400, 87.993],
    ["M6", 45.200, 87.993],
    ["M6", 56.000, 87.993],
    ["M6", 66.800, 87.993],
    ["M6", 77.600, 87.993],
    ["M6", 88.400, 87.993],
    ["M6", 99.200, 87.993],
    ["M6", 110.000, 87.993],
    ["M6", 120.800, 87.993],
    ["M6", 131.600, 87.993],
    ["M6", 142.400, 87.993],
    ["M6", 153.200, 87.993],
    ["M6", 164.000, 87.993],
    ["M6", 2.000, 93.393],
    ["M6", 12.800, 93.393],
    ["M6", 23.600, 93.393],
    ["M6", 34.400, 93.393],
    ["M6", 45.200, 93.393],
    ["M6", 56.000, 93.393],
    ["M6", 66.800, 93.393],
    ["M6", 77.600, 93.393],
    ["M6", 88.400, 93.393],
    ["M6", 99.200, 93.393],
    ["M6", 110.000, 93.393],
    ["M6", 120.800, 93.393],
    ["M6", 131.600, 93.393],
    ["M6", 142.400, 93.393],
    ["M6", 153.200, 93.393],
    ["M6", 164.000, 93.393],
    ["M6", 2.000, 98.793],
    ["M6", 12.800, 98.793],
    ["M6", 23.600, 98.793],
    ["M6", 34.400, 98.793],
    ["M6", 45.200, 98.793],
    ["M6", 56.000, 98.793],
    ["M6", 66.800, 98.793],
    ["M6", 77.600, 98.793],
    ["M6", 88.400, 98.793],
    ["M6", 99.200, 98.793],
    ["M6", 110.000, 98.793],
    ["M6", 120.800, 98.793],
    ["M6", 131.600, 98.793],
    ["M6", 142.400, 98.793],
    ["M6", 153.200, 98.793],
    ["M6", 164.000, 98.793],
    ["M6", 2.000, 104.193],
    ["M6", 12.800, 104.193],
    ["M6", 23.600, 104.193],
    ["M6", 34.400, 104.193],
    ["M6", 45.200, 104.193],
    ["M6", 56.000, 104.193],
    ["M6", 66.800, 104.193],
    ["M6", 77.600, 104.193],
    ["M6", 88.400, 104.193],
    ["M6", 99.200, 104.193],
    ["M6", 110.000, 104.193],
    ["M6", 120.800, 104.193],
    ["M6", 131.600, 104.193],
    ["M6", 142.400, 104.193],
    ["M6", 153.200, 104.193],
    ["M6", 164.000, 104.193],
    ["M6", 2.000, 109.593],
    ["M6", 12.800, 109.593],
    ["M6", 23.600, 109.593],
    ["M6", 34.400, 109.593],
    ["M6", 45.200, 109.593],
    ["M6", 56.000, 109.593],
    ["M6", 66.800, 109.593],
    ["M6", 77.600, 109.593],
    ["M6", 88.400, 109.593],
    ["M6", 99.200, 109.593],
    ["M6", 110.000, 109.593],
    ["M6", 120.800, 109.593],
    ["M6", 131.600, 109.593],
    ["M6", 142.400, 109.593],
    ["M6", 153.200, 109.593],
    ["M6", 164.000, 109.593],
    ["M6", 2.000, 114.993],
    ["M6", 12.800, 114.993],
    ["M6", 23.600, 114.993],
    ["M6", 34.400, 114.993],
    ["M6", 45.200, 114.993],
    ["M6", 56.000, 114.993],
    ["M6", 66.800, 114.993],
    ["M6", 77.600, 114.993],
    ["M6", 88.400, 114.993],
    ["M6", 99.200, 114.993],
    ["M6", 110.000, 114.993],
    ["M6", 120.800, 114.993],
    ["M6", 131.600, 114.993],
    ["M6", 142.400, 114.993],
    ["M6", 153.200, 114.993],
    ["M6", 164.000, 114.993],
    ["M6", 2.000, 120.393],
    ["M6", 12.800, 120.393],
    ["M6", 23.600, 120.393],
    ["M6", 34.400, 120.393],
    ["M6", 45.200, 120.393],
    ["M6", 56.000, 120.393],
    ["M6", 66.800, 120.393],
    ["M6", 77.600, 120.393],
    ["M6", 88.400, 120.393],
    ["M6", 99.200, 120.393],
    ["M6", 110.000, 120.393],
    ["M6", 120.800, 120.393],
    ["M6", 131.600, 120.393],
    ["M6", 142.400, 120.393],
    ["M6", 153.200, 120.393],
    ["M6", 164.000, 120.393],
    ["M6", 2.000, 125.793],
    ["M6", 12.800, 125.793],
    ["M6", 23.600, 125.793],
    ["M6", 34.400, 125.793],
    ["M6", 45.200, 125.793],
    ["M6", 56.000, 125.793],
    ["M6", 66.800, 125.793],
    ["M6", 77.600, 125.793],
    ["M6", 88.400, 125.793],
    ["M6", 99.200, 125.793],
    ["M6", 110.000, 125.793],
    ["M6", 120.800, 125.793],
    ["M6", 131.600, 125.793],
    ["M6", 142.400, 125.793],
    ["M6", 153.200, 125.793],
    ["M6", 164.000, 125.793],
    ["M6", 2.000, 131.193],
    ["M6", 12.800, 131.193],
    ["M6", 23.600, 131.193],
    ["M6", 34.400, 131.193],
    ["M6", 45.200, 131.193],
    ["M6", 56.000, 131.193],
    ["M6", 66.800, 131.193],
    ["M6", 77.600, 131.193],
    ["M6", 88.400, 131.193],
    ["M6", 99.200, 131.193],
    ["M6", 110.000, 131.193],
    ["M6", 120.800, 131.193],
    ["M6", 131.600, 131.193],
    ["M6", 142.400, 131.193],
    ["M6", 153.200, 131.193],
    ["M6", 164.000, 131.193],
    ["M6", 2.000, 136.593],
    ["M6", 12.800, 136.593],
    ["M6", 23.600, 136.593],
    ["M6", 34.400, 136.593],
    ["M6", 45.200, 136.593],
    ["M6", 56.000, 136.593],
    ["M6", 66.800, 136.593],
    ["M6", 77.600, 136.593],
    ["M6", 88.400, 136.593],
    ["M6", 99.200, 136.593],
    ["M6", 110.000, 136.593],
    ["M6", 120.800, 136.593],
    ["M6", 131.600, 136.593],
    ["M6", 142.400, 136.593],
    ["M6", 153.200, 136.593],
    ["M6", 164.000, 136.593],
    ["M6", 2.000, 141.993],
    ["M6", 12.800, 141.993],
    ["M6", 23.600, 141.993],
    ["M6", 34.400, 141.993],
    ["M6", 45.200, 141.993],
    ["M6", 56.000, 141.993],
    ["M6", 66.800, 141.993],
    ["M6", 77.600, 141.993],
    ["M6", 88.400, 141.993],
    ["M6", 99.200, 141.993],
    ["M6", 110.000, 141.993],
    ["M6", 120.800, 141.993],
    ["M6", 131.600, 141.993],
    ["M6", 142.400, 141.993],
    ["M6", 153.200, 141.993],
    ["M6", 164.000, 141.993],
    ["M6", 2.000, 147.393],
    ["M6", 12.800, 147.393],
    ["M6", 23.600, 147.393],
    ["M6", 34.400, 147.393],
    ["M6", 45.200, 147.393],
    ["M6", 56.000, 147.393],
    ["M6", 66.800, 147.393],
    ["M6", 77.600, 147.393],
    ["M6", 88.400, 147.393],
    ["M6", 99.200, 147.393],
    ["M6", 110.000, 147.393],
    ["M6", 120.800, 147.393],
    ["M6", 131.600, 147.393],
    ["M6", 142.400, 147.393],
    ["M6", 153.200, 147.393],
    ["M6", 164.000, 147.393],
    ["M6", 2.000, 152.793],
    ["M6", 12.800, 152.793],
    ["M6", 23.600, 152.793],
    ["M6", 34.400, 152.793],
    ["M6", 45.200, 152.793],
    ["M6", 56.000, 152.793],
    ["M6", 66.800, 152.793],
    ["M6", 77.600, 152.793],
    ["M6", 88.400, 152.793],
    ["M6", 99.200, 152.793],
    ["M6", 110.000, 152.793],
    ["M6", 120.800, 152.793],
    ["M6", 131.600, 152.793],
    ["M6", 142.400, 152.793],
    ["M6", 153.200, 152.793],
    ["M6", 164.000, 152.793],
    ["M6", 2.000, 158.193],
    ["M6", 12.800, 158.193],
    ["M6", 23.600, 158.193],
    ["M6", 34.400, 158.193],
    ["M6", 45.200, 158.193],
    ["M6", 56.000, 158.193],
    ["M6", 66.800, 158.193],
    ["M6", 77.600, 158.193],
    ["M6", 88.400, 158.193],
    ["M6", 99.200, 158.193],
    ["M6", 110.000, 158.193],
    ["M6", 120.800, 158.193],
    ["M6", 131.600, 158.193],
    ["M6", 142.400, 158.193],
    ["M6", 153.200, 158.193],
    ["M6", 164.000, 158.193],
    ["M6", 2.000, 163.593],
    ["M6", 12.800, 163.593],
    ["M6", 23.600, 163.593],
    ["M6", 34.400, 163.593],
    ["M6", 45.200, 163.593],
    ["M6", 56.000, 163.593],
    ["M6", 66.800, 163.593],
    ["M6", 77.600, 163.593],
    ["M6", 88.400, 163.593],
    ["M6", 99.200, 163.593],
    ["M6", 110.000, 163.593],
    ["M6", 120.800, 163.593],
    ["M6", 131.600, 163.593],
    ["M6", 142.400, 163.593],
    ["M6", 153.200, 163.593],
    ["M6", 164.000, 163.593],
    ["M6", 2.000, 168.993],
    ["M6", 12.800, 168.993],
    ["M6", 23.600, 168.993],
    ["M6", 34.400, 168.993],
    ["M6", 45.200, 168.993],
    ["M6", 56.000, 168.993],
    ["M6", 66.800, 168.993],
    ["M6", 77.600, 168.993],
    ["M6", 88.400, 168.993],
    ["M6", 99.200, 168.993],
    ["M6", 110.000, 168.993],
    ["M6", 120.800, 168.993],
    ["M6", 131.600, 168.993],
    ["M6", 142.400, 168.993],
    ["M6", 153.200, 168.993],
    ["M6", 164.000, 168.993],
]
