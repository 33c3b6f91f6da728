# ============================================================================
# fold_engine.toml: sign-off configuration of the fold engine partition
# ============================================================================

include = "signoff/fold_engine.limits.toml"
design  = "designs/fold_engine.json"
patience = 4

[files]
synth = "build/fold_engine/1_synth.v"
odb   = "build/fold_engine/9_final.odb"
gds   = "build/fold_engine/9_final.gds"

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
# Port budgets
# ============================================================================

# Measured on the placed tops of runs top-3 and top-5 as the top's share
# of each path through a partition pin, the larger of the two. The scan
# pins meet a register stage of the top in the spine, so their budgets
# are set at a third of the period until the top is measured with them.

[[timing.port]]
name     = ["beat_valid", "beat_data*"]
modes    = ["func"]
input_ns = [0.0, 0.620]

[[timing.port]]
name      = ["beat_ready"]
modes     = ["func"]
output_ns = [0.0, 0.660]

[[timing.port]]
name     = ["rec_ready"]
modes    = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name      = ["rec_valid", "rec_last", "rec_data*"]
modes     = ["func"]
output_ns = [0.0, 0.540]

[[timing.port]]
name     = ["cfg_*"]
modes    = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name      = ["evt_*"]
modes     = ["func"]
output_ns = [0.0, 0.150]

[[timing.port]]
name     = ["rst_n", "scan_en"]
modes    = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.300]

# every port in scan shift, and the drivers and loads everywhere
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0
