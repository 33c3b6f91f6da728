# ============================================================================
# ccs_top.toml: sign-off configuration of the read folder's top level
# ============================================================================

include = "signoff/ccs_top.limits.toml"
design  = "designs/ccs_top.json"
patience = 6

[files]
synth = "build/ccs_top/1_synth.v"
odb   = "build/ccs_top/9_final.odb"
gds   = "build/ccs_top/9_final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

# the kit ships an empty stub for this one
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fold_engine"
lef  = "build/fold_engine/fold_engine.lef"
gds  = "build/fold_engine/9_final.gds"
lib  = { slow = "build/fold_engine/fold_engine_ss.lib", typical = "build/fold_engine/fold_engine_tt.lib", fast = "build/fold_engine/fold_engine_ff.lib" }

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ccs_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ccs_top.shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and their chains stitched after placement"
