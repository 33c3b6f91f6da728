# ============================================================================
# ccs_top_eco.toml: sign-off configuration of the changed top level
# ============================================================================

include = "signoff/ccs_top.limits.toml"
design  = "designs/ccs_top_eco.json"
patience = 6

# clk and aclk are edge-aligned at the chip, and every crossing between
# them is timed as a synchronous path
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/ccs_top/eco/1_synth.v"
odb   = "build/ccs_top/eco/9_final.odb"
gds   = "build/ccs_top/eco/9_final.gds"

# ============================================================================
# Frozen design
# ============================================================================

# The late change only adds cells beside the frozen ones, and removes the
# cells listed.
[frozen]
start  = "build/ccs_top/9_final.odb"
keep   = ["pins", "pin_order", "outline", "placement"]
except = ["u_eng0_9", "u_eng0_10", "u_eng0_11", "u_eng0_12", "u_eng0_13", "u_eng0_14", "u_eng0_15",
          "u_eng0_16", "u_eng0_17", "u_eng0_18", "u_eng0_19", "u_eng0_20", "u_eng0_21", "u_eng0_22",
          "u_eng0_23", "u_eng0_24", "u_eng1_25", "u_eng1_26", "u_eng1_27", "u_eng1_28", "u_eng1_29",
          "u_eng1_30", "u_eng1_31", "u_eng1_32", "u_eng1_33", "u_eng1_34", "u_eng1_35", "u_eng1_36",
          "u_eng1_37", "u_eng1_38", "u_eng1_39", "u_eng1_40", "u_eng2_41", "u_eng2_42", "u_eng2_43",
          "u_eng2_44", "u_eng2_45", "u_eng2_46", "u_eng2_47", "u_eng2_48", "u_eng2_49", "u_eng2_50",
          "u_eng2_51", "u_eng2_52", "u_eng2_53", "u_eng2_54", "u_eng2_55", "u_eng2_56", "u_eng3_57",
          "u_eng3_58", "u_eng3_59", "u_eng3_60", "u_eng3_61", "u_eng3_62", "u_eng3_63", "u_eng3_64",
          "u_eng3_65", "u_eng3_66", "u_eng3_67", "u_eng3_68", "u_eng3_69", "u_eng3_70", "u_eng3_71",
          "u_eng3_72"]
reason = "the tie cells of the four partitions' cfg_spare pins, which the late change drives from the register file's new limit registers, removed by the ECO round"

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

# the changed partition, whose own run is fold_engine_eco
[[macro]]
name   = "fold_engine"
lef    = "build/fold_engine/eco/fold_engine.lef"
gds    = "build/fold_engine/eco/9_final.gds"
lib    = { slow = "build/fold_engine/eco/fold_engine_ss.lib", typical = "build/fold_engine/eco/fold_engine_tt.lib", fast = "build/fold_engine/eco/fold_engine_ff.lib" }
report = "build/signoff/fold_engine_eco/report.json"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[122]", "m_axis_tdata[123]",
          "m_axis_tkeep[0]", "m_axis_tkeep[1]", "m_axis_tkeep[2]", "m_axis_tkeep[3]",
          "m_axis_tkeep[4]", "m_axis_tkeep[5]", "m_axis_tkeep[6]", "m_axis_tkeep[7]",
          "m_axis_tkeep[8]", "m_axis_tkeep[9]", "m_axis_tkeep[10]", "m_axis_tkeep[11]",
          "m_axis_tkeep[12]", "m_axis_tkeep[13]", "m_axis_tkeep[14]", "m_axis_tkeep[15]",
          "s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "bits 123:122 of the earlier record, which no record type sets; the earlier record of a beat is always present, so its byte enables are always set; every AXI4-Lite response is OKAY"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored"

# ============================================================================
# Crossings
# ============================================================================

# The partition's constant record bits have no timing arc in its views,
# so the top sees them as untimed inputs of the packer.
[[crossing]]
scheme = "static"
from   = ["u_eng*.rec_data[100]", "u_eng*.rec_data[101]", "u_eng*.rec_data[115]", "u_eng*.rec_data[116]",
          "u_eng*.rec_data[117]", "u_eng*.rec_data[118]", "u_eng*.rec_data[119]", "u_eng*.rec_data[120]",
          "u_eng*.rec_data[121]", "u_eng*.rec_data[122]", "u_eng*.rec_data[123]", "u_eng*.rec_data[126]"]
reason = "record bits that the partition ties low (its own structure check lists them)"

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

# ============================================================================
# Power
# ============================================================================

# The chip's power bumps over the block: a checkerboard of 43.2 um pitch,
# each 16 um pad centred on a strap of its net and fed at five points along
# every M9 strap of that net under it (one at the 10.8 um pitch). Points
# generated by scripts/power_sources.py top from the top's DEF
# (die 415.26 x 394.74 um).
[power]
sources.VDD = [
    ["M9", 28.760, 16.560],
    ["M9", 28.760, 20.160],
    ["M9", 28.760, 23.760],
    ["M9", 28.760, 27.360],
    ["M9", 28.760, 30.960],
    ["M9", 115.160, 16.560],
    ["M9", 115.160, 20.160],
    ["M9", 115.160, 23.760],
    ["M9", 115.160, 27.360],
    ["M9", 115.160, 30.960],
    ["M9", 201.560, 16.560],
    ["M9", 201.560, 20.160],
    ["M9", 201.560, 23.760],
    ["M9", 201.560, 27.360],
    ["M9", 201.560, 30.960],
    ["M9", 287.960, 16.560],
    ["M9", 287.960, 20.160],
    ["M9", 287.960, 23.760],
    ["M9", 287.960, 27.360],
    ["M9", 287.960, 30.960],
    ["M9", 374.360, 16.560],
    ["M9", 374.360, 20.160],
    ["M9", 374.360, 23.760],
    ["M9", 374.360, 27.360],
    ["M9", 374.360, 30.960],
    ["M9", 71.960, 59.760],
    ["M9", 71.960, 63.360],
    ["M9", 71.960, 66.960],
    ["M9", 71.960, 70.560],
    ["M9", 71.960, 74.160],
    ["M9", 158.360, 59.760],
    ["M9", 158.360, 63.360],
    ["M9", 158.360, 66.960],
    ["M9", 158.360, 70.560],
    ["M9", 158.360, 74.160],
    ["M9", 244.760, 59.760],
    ["M9", 244.760, 63.360],
    ["M9", 244.760, 66.960],
    ["M9", 244.760, 70.560],
    ["M9", 244.760, 74.160],
    ["M9", 331.160, 59.760],
    ["M9", 331.160, 63.360],
    ["M9", 331.160, 66.960],
    ["M9", 331.160, 70.560],
    ["M9", 331.160, 74.160],
    ["M9", 28.760, 102.960],
    ["M9", 28.760, 106.560],
    ["M9", 28.760, 110.160],
    ["M9", 28.760, 113.760],
    ["M9", 28.760, 117.360],
    ["M9", 115.160, 102.960],
    ["M9", 115.160, 106.560],
    ["M9", 115.160, 110.160],
    ["M9", 115.160, 113.760],
    ["M9", 115.160, 117.360],
    ["M9", 201.560, 102.960],
    ["M9", 201.560, 106.560],
    ["M9", 201.560, 110.160],
    ["M9", 201.560, 113.760],
    ["M9", 201.560, 117.360],
    ["M9", 287.960, 102.960],
    ["M9", 287.960, 106.560],
    ["M9", 287.960, 110.160],
    ["M9", 287.960, 113.760],
    ["M9", 287.960, 117.360],
    ["M9", 374.360, 102.960],
    ["M9", 374.360, 106.560],
    ["M9", 374.360, 110.160],
    ["M9", 374.360, 113.760],
    ["M9", 374.360, 117.360],
    ["M9", 71.960, 146.160],
    ["M9", 71.960, 149.760],
    ["M9", 71.960, 153.360],
    ["M9", 71.960, 156.960],
    ["M9", 71.960, 160.560],
    ["M9", 158.360, 146.160],
    ["M9", 158.360, 149.760],
    ["M9", 158.360, 153.360],
    ["M9", 158.360, 156.960],
    ["M9", 158.360, 160.560],
    ["M9", 244.760, 146.160],
    ["M9", 244.760, 149.760],
    ["M9", 244.760, 153.360],
    ["M9", 244.760, 156.960],
    ["M9", 244.760, 160.560],
    ["M9", 331.160, 146.160],
    ["M9", 331.160, 149.760],
    ["M9", 331.160, 153.360],
    ["M9", 331.160, 156.960],
    ["M9", 331.160, 160.560],
    ["M9", 28.760, 189.360],
    ["M9", 28.760, 192.960],
    ["M9", 28.760, 196.560],
    ["M9", 28.760, 200.160],
    ["M9", 28.760, 203.760],
    ["M9", 115.160, 189.360],
    ["M9", 115.160, 192.960],
    ["M9", 115.160, 196.560],
    ["M9", 115.160, 200.160],
    ["M9", 115.160, 203.760],
    ["M9", 201.560, 189.360],
    ["M9", 201.560, 192.960],
    ["M9", 201.560, 196.560],
    ["M9", 201.560, 200.160],
    ["M9", 201.560, 203.760],
    ["M9", 287.960, 189.360],
    ["M9", 287.960, 192.960],
    ["M9", 287.960, 196.560],
    ["M9", 287.960, 200.160],
    ["M9", 287.960, 203.760],
    ["M9", 374.360, 189.360],
    ["M9", 374.360, 192.960],
    ["M9", 374.360, 196.560],
    ["M9", 374.360, 200.160],
    ["M9", 374.360, 203.760],
    ["M9", 71.960, 232.560],
    ["M9", 71.960, 236.160],
    ["M9", 71.960, 239.760],
    ["M9", 71.960, 243.360],
    ["M9", 71.960, 246.960],
    ["M9", 158.360, 232.560],
    ["M9", 158.360, 236.160],
    ["M9", 158.360, 239.760],
    ["M9", 158.360, 243.360],
    ["M9", 158.360, 246.960],
    ["M9", 244.760, 232.560],
    ["M9", 244.760, 236.160],
    ["M9", 244.760, 239.760],
    ["M9", 244.760, 243.360],
    ["M9", 244.760, 246.960],
    ["M9", 331.160, 232.560],
    ["M9", 331.160, 236.160],
    ["M9", 331.160, 239.760],
    ["M9", 331.160, 243.360],
    ["M9", 331.160, 246.960],
    ["M9", 28.760, 275.760],
    ["M9", 28.760, 279.360],
    ["M9", 28.760, 282.960],
    ["M9", 28.760, 286.560],
    ["M9", 28.760, 290.160],
    ["M9", 115.160, 275.760],
    ["M9", 115.160, 279.360],
    ["M9", 115.160, 282.960],
    ["M9", 115.160, 286.560],
    ["M9", 115.160, 290.160],
    ["M9", 201.560, 275.760],
    ["M9", 201.560, 279.360],
    ["M9", 201.560, 282.960],
    ["M9", 201.560, 286.560],
    ["M9", 201.560, 290.160],
    ["M9", 287.960, 275.760],
    ["M9", 287.960, 279.360],
    ["M9", 287.960, 282.960],
    ["M9", 287.960, 286.560],
    ["M9", 287.960, 290.160],
    ["M9", 374.360, 275.760],
    ["M9", 374.360, 279.360],
    ["M9", 374.360, 282.960],
    ["M9", 374.360, 286.560],
    ["M9", 374.360, 290.160],
    ["M9", 71.960, 318.960],
    ["M9", 71.960, 322.560],
    ["M9", 71.960, 326.160],
    ["M9", 71.960, 329.760],
    ["M9", 71.960, 333.360],
    ["M9", 158.360, 318.960],
    ["M9", 158.360, 322.560],
    ["M9", 158.360, 326.160],
    ["M9", 158.360, 329.760],
    ["M9", 158.360, 333.360],
    ["M9", 244.760, 318.960],
    ["M9", 244.760, 322.560],
    ["M9", 244.760, 326.160],
    ["M9", 244.760, 329.760],
    ["M9", 244.760, 333.360],
    ["M9", 331.160, 318.960],
    ["M9", 331.160, 322.560],
    ["M9", 331.160, 326.160],
    ["M9", 331.160, 329.760],
    ["M9", 331.160, 333.360],
    ["M9", 28.760, 362.160],
    ["M9", 28.760, 365.760],
    ["M9", 28.760, 369.360],
    ["M9", 28.760, 372.960],
    ["M9", 28.760, 376.560],
    ["M9", 115.160, 362.160],
    ["M9", 115.160, 365.760],
    ["M9", 115.160, 369.360],
    ["M9", 115.160, 372.960],
    ["M9", 115.160, 376.560],
    ["M9", 201.560, 362.160],
    ["M9", 201.560, 365.760],
    ["M9", 201.560, 369.360],
    ["M9", 201.560, 372.960],
    ["M9", 201.560, 376.560],
    ["M9", 287.960, 362.160],
    ["M9", 287.960, 365.760],
    ["M9", 287.960, 369.360],
    ["M9", 287.960, 372.960],
    ["M9", 287.960, 376.560],
    ["M9", 374.360, 362.160],
    ["M9", 374.360, 365.760],
    ["M9", 374.360, 369.360],
    ["M9", 374.360, 372.960],
    ["M9", 374.360, 376.560],
]
sources.VSS = [
    ["M9", 68.960, 16.560],
    ["M9", 68.960, 20.160],
    ["M9", 68.960, 23.760],
    ["M9", 68.960, 27.360],
    ["M9", 68.960, 30.960],
    ["M9", 155.360, 16.560],
    ["M9", 155.360, 20.160],
    ["M9", 155.360, 23.760],
    ["M9", 155.360, 27.360],
    ["M9", 155.360, 30.960],
    ["M9", 241.760, 16.560],
    ["M9", 241.760, 20.160],
    ["M9", 241.760, 23.760],
    ["M9", 241.760, 27.360],
    ["M9", 241.760, 30.960],
    ["M9", 328.160, 16.560],
    ["M9", 328.160, 20.160],
    ["M9", 328.160, 23.760],
    ["M9", 328.160, 27.360],
    ["M9", 328.160, 30.960],
    ["M9", 25.760, 59.760],
    ["M9", 25.760, 63.360],
    ["M9", 25.760, 66.960],
    ["M9", 25.760, 70.560],
    ["M9", 25.760, 74.160],
    ["M9", 112.160, 59.760],
    ["M9", 112.160, 63.360],
    ["M9", 112.160, 66.960],
    ["M9", 112.160, 70.560],
    ["M9", 112.160, 74.160],
    ["M9", 198.560, 59.760],
    ["M9", 198.560, 63.360],
    ["M9", 198.560, 66.960],
    ["M9", 198.560, 70.560],
    ["M9", 198.560, 74.160],
    ["M9", 284.960, 59.760],
    ["M9", 284.960, 63.360],
    ["M9", 284.960, 66.960],
    ["M9", 284.960, 70.560],
    ["M9", 284.960, 74.160],
    ["M9", 371.360, 59.760],
    ["M9", 371.360, 63.360],
    ["M9", 371.360, 66.960],
    ["M9", 371.360, 70.560],
    ["M9", 371.360, 74.160],
    ["M9", 68.960, 102.960],
    ["M9", 68.960, 106.560],
    ["M9", 68.960, 110.160],
    ["M9", 68.960, 113.760],
    ["M9", 68.960, 117.360],
    ["M9", 155.360, 102.960],
    ["M9", 155.360, 106.560],
    ["M9", 155.360, 110.160],
    ["M9", 155.360, 113.760],
    ["M9", 155.360, 117.360],
    ["M9", 241.760, 102.960],
    ["M9", 241.760, 106.560],
    ["M9", 241.760, 110.160],
    ["M9", 241.760, 113.760],
    ["M9", 241.760, 117.360],
    ["M9", 328.160, 102.960],
    ["M9", 328.160, 106.560],
    ["M9", 328.160, 110.160],
    ["M9", 328.160, 113.760],
    ["M9", 328.160, 117.360],
    ["M9", 25.760, 146.160],
    ["M9", 25.760, 149.760],
    ["M9", 25.760, 153.360],
    ["M9", 25.760, 156.960],
    ["M9", 25.760, 160.560],
    ["M9", 112.160, 146.160],
    ["M9", 112.160, 149.760],
    ["M9", 112.160, 153.360],
    ["M9", 112.160, 156.960],
    ["M9", 112.160, 160.560],
    ["M9", 198.560, 146.160],
    ["M9", 198.560, 149.760],
    ["M9", 198.560, 153.360],
    ["M9", 198.560, 156.960],
    ["M9", 198.560, 160.560],
    ["M9", 284.960, 146.160],
    ["M9", 284.960, 149.760],
    ["M9", 284.960, 153.360],
    ["M9", 284.960, 156.960],
    ["M9", 284.960, 160.560],
    ["M9", 371.360, 146.160],
    ["M9", 371.360, 149.760],
    ["M9", 371.360, 153.360],
    ["M9", 371.360, 156.960],
    ["M9", 371.360, 160.560],
    ["M9", 68.960, 189.360],
    ["M9", 68.960, 192.960],
    ["M9", 68.960, 196.560],
    ["M9", 68.960, 200.160],
    ["M9", 68.960, 203.760],
    ["M9", 155.360, 189.360],
    ["M9", 155.360, 192.960],
    ["M9", 155.360, 196.560],
    ["M9", 155.360, 200.160],
    ["M9", 155.360, 203.760],
    ["M9", 241.760, 189.360],
    ["M9", 241.760, 192.960],
    ["M9", 241.760, 196.560],
    ["M9", 241.760, 200.160],
    ["M9", 241.760, 203.760],
    ["M9", 328.160, 189.360],
    ["M9", 328.160, 192.960],
    ["M9", 328.160, 196.560],
    ["M9", 328.160, 200.160],
    ["M9", 328.160, 203.760],
    ["M9", 25.760, 232.560],
    ["M9", 25.760, 236.160],
    ["M9", 25.760, 239.760],
    ["M9", 25.760, 243.360],
    ["M9", 25.760, 246.960],
    ["M9", 112.160, 232.560],
    ["M9", 112.160, 236.160],
    ["M9", 112.160, 239.760],
    ["M9", 112.160, 243.360],
    ["M9", 112.160, 246.960],
    ["M9", 198.560, 232.560],
    ["M9", 198.560, 236.160],
    ["M9", 198.560, 239.760],
    ["M9", 198.560, 243.360],
    ["M9", 198.560, 246.960],
    ["M9", 284.960, 232.560],
    ["M9", 284.960, 236.160],
    ["M9", 284.960, 239.760],
    ["M9", 284.960, 243.360],
    ["M9", 284.960, 246.960],
    ["M9", 371.360, 232.560],
    ["M9", 371.360, 236.160],
    ["M9", 371.360, 239.760],
    ["M9", 371.360, 243.360],
    ["M9", 371.360, 246.960],
    ["M9", 68.960, 275.760],
    ["M9", 68.960, 279.360],
    ["M9", 68.960, 282.960],
    ["M9", 68.960, 286.560],
    ["M9", 68.960, 290.160],
    ["M9", 155.360, 275.760],
    ["M9", 155.360, 279.360],
    ["M9", 155.360, 282.960],
    ["M9", 155.360, 286.560],
    ["M9", 155.360, 290.160],
    ["M9", 241.760, 275.760],
    ["M9", 241.760, 279.360],
    ["M9", 241.760, 282.960],
    ["M9", 241.760, 286.560],
    ["M9", 241.760, 290.160],
    ["M9", 328.160, 275.760],
    ["M9", 328.160, 279.360],
    ["M9", 328.160, 282.960],
    ["M9", 328.160, 286.560],
    ["M9", 328.160, 290.160],
    ["M9", 25.760, 318.960],
    ["M9", 25.760, 322.560],
    ["M9", 25.760, 326.160],
    ["M9", 25.760, 329.760],
    ["M9", 25.760, 333.360],
    ["M9", 112.160, 318.960],
    ["M9", 112.160, 322.560],
    ["M9", 112.160, 326.160],
    ["M9", 112.160, 329.760],
    ["M9", 112.160, 333.360],
    ["M9", 198.560, 318.960],
    ["M9", 198.560, 322.560],
    ["M9", 198.560, 326.160],
    ["M9", 198.560, 329.760],
    ["M9", 198.560, 333.360],
    ["M9", 284.960, 318.960],
    ["M9", 284.960, 322.560],
    ["M9", 284.960, 326.160],
    ["M9", 284.960, 329.760],
    ["M9", 284.960, 333.360],
    ["M9", 371.360, 318.960],
    ["M9", 371.360, 322.560],
    ["M9", 371.360, 326.160],
    ["M9", 371.360, 329.760],
    ["M9", 371.360, 333.360],
    ["M9", 68.960, 362.160],
    ["M9", 68.960, 365.760],
    ["M9", 68.960, 369.360],
    ["M9", 68.960, 372.960],
    ["M9", 68.960, 376.560],
    ["M9", 155.360, 362.160],
    ["M9", 155.360, 365.760],
    ["M9", 155.360, 369.360],
    ["M9", 155.360, 372.960],
    ["M9", 155.360, 376.560],
    ["M9", 241.760, 362.160],
    ["M9", 241.760, 365.760],
    ["M9", 241.760, 369.360],
    ["M9", 241.760, 372.960],
    ["M9", 241.760, 376.560],
    ["M9", 328.160, 362.160],
    ["M9", 328.160, 365.760],
    ["M9", 328.160, 369.360],
    ["M9", 328.160, 372.960],
    ["M9", 328.160, 376.560],
]
