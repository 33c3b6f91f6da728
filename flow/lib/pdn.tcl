# ============================================================================
# pdn.tcl: taps, end caps and power grid
# ============================================================================

source flow/lib/kit.tcl

load_stage 2_floorplan

# Rows narrower than the minimum width get no taps, which is why the
# partition keeps its SRAM gaps at 14 um or closed.
if {![info exists tap_row_min_width]} {
    set tap_row_min_width $sram_gap_min
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -row_min_width $tap_row_min_width \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$block_name/pdn.tcl
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
