# ============================================================================
# fold_engine.shift.sdc: fold engine scan shift mode (ps, fF)
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_128x64}]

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

set inputs  [all_inputs -no_clocks]
set_input_delay  {*}$core -max 4000 $inputs
set_input_delay  {*}$core -min 0    $inputs

# The hold budgets are the functional mode's (fold_engine.func.sdc): the
# earliest arrival at the pin from the mean register arrival at FF, which
# the top's registers, tree and wires set, whatever the period. Run fe-31,
# built with them, missed hold here by 24.4 ps at cfg_adapter[78] while
# this mode kept a minimum of zero.
set beat_data_min   20
set beat_valid_min  40
set record_in_min   30
set config_in_min   40
set reset_in_min    60
set scan_in_min     20
set_input_delay  {*}$core -min $beat_valid_min [get_ports beat_valid]
set_input_delay  {*}$core -min $beat_data_min  [get_ports {beat_data[*]}]
set_input_delay  {*}$core -min $record_in_min  [get_ports rec_ready]
set_input_delay  {*}$core -min $config_in_min  [get_ports {cfg_adapter[*] cfg_adapter_len[*] cfg_adapter_limit[*] cfg_spare[*]}]
set_input_delay  {*}$core -min $reset_in_min   [get_ports rst_n]
set_input_delay  {*}$core -min $scan_in_min    [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
