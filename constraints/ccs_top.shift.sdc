# ============================================================================
# ccs_top.shift.sdc: read folder top level, scan shift mode (ps, fF)
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 27 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk aclk}]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Test
# ============================================================================

# Every register shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival aclk]

set core_inputs  [get_ports {in_valid in_data[*] trc_in_valid trc_in_data[*] m_axis_tready rst_n scan_en
                             scan_in[*]}]
set core_outputs [get_ports {in_ready trc_out_valid trc_out_data[*] m_axis_tvalid m_axis_tdata[*]
                             m_axis_tkeep[*] m_axis_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
                             scan_out[16] scan_out[17]}]
set axi_inputs   [get_ports {s_axil_aresetn s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
                             s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axi_outputs  [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                             s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] scan_out[18]}]

set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs
set_input_delay  {*}$axi  -max 4000 $axi_inputs
set_input_delay  {*}$axi  -min 0    $axi_inputs
set_output_delay {*}$axi  -max 4000 $axi_outputs
set_output_delay {*}$axi  -min 0    $axi_outputs
