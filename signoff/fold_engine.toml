# ============================================================================
# fold_engine.toml: sign-off configuration of the fold engine partition
# ============================================================================

include = "signoff/fold_engine.limits.toml"
design  = "designs/fold_engine.json"
patience = 4

[files]
synth = "build/fold_engine/1_synth.v"
odb   = "build/fold_engine/6_final.odb"
gds   = "build/fold_engine/6_final.gds"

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
