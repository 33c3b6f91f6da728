# ============================================================================
# fold_engine.func.sdc: fold engine functional mode (ps, fF)
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 909 [get_ports clk]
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

# Scan shift is off in this mode and is timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The top's share of each path, the larger of two placed tops with ideal
# clocks, rounded up to 10 ps. The scan pins meet a register stage of the
# top in the spine, so their budgets stand at a third of the period until
# the top is measured with those stages.
set beat_in         620
set beat_out        660
set record_in       280
set record_out      540
set config_in       370
set event_out       150
set reset_in        550
set scan_in         300
set scan_out        300

# Hold budgets of the inputs: the earliest arrival at the partition's pin,
# from the mean register arrival at FF. Each is about half the least that
# the flat timing at FF measured on runs fe-28 and top-28 (beat_data
# 34.3 ps, beat_valid 69.3, rec_ready 63.4, cfg_adapter 79.0, rst_n
# 121.3, scan_in 51.9), rounded down to 10 ps; that check measures them
# again on every final top. A minimum of zero put four hold buffers on
# each beat input in run fe-28.
set beat_data_min   20
set beat_valid_min  40
set record_in_min   30
set config_in_min   40
set reset_in_min    60
set scan_in_min     20

set_input_delay  {*}$core -max $beat_in   [get_ports {beat_valid beat_data[*]}]
set_input_delay  {*}$core -min $beat_valid_min [get_ports beat_valid]
set_input_delay  {*}$core -min $beat_data_min  [get_ports {beat_data[*]}]
set_output_delay {*}$core -max $beat_out  [get_ports beat_ready]
set_output_delay {*}$core -min 0          [get_ports beat_ready]

set_input_delay  {*}$core -max $record_in  [get_ports rec_ready]
set_input_delay  {*}$core -min $record_in_min [get_ports rec_ready]
set_output_delay {*}$core -max $record_out [get_ports {rec_valid rec_last rec_data[*]}]
set_output_delay {*}$core -min 0           [get_ports {rec_valid rec_last rec_data[*]}]

set_input_delay  {*}$core -max $config_in [get_ports {cfg_adapter[*] cfg_adapter_len[*] cfg_adapter_limit[*] cfg_spare[*]}]
set_input_delay  {*}$core -min $config_in_min [get_ports {cfg_adapter[*] cfg_adapter_len[*] cfg_adapter_limit[*] cfg_spare[*]}]

set_output_delay {*}$core -max $event_out [get_ports {evt_busy evt_calls[*] evt_pass evt_well}]
set_output_delay {*}$core -min 0          [get_ports {evt_busy evt_calls[*] evt_pass evt_well}]

set_input_delay  {*}$core -max $reset_in [get_ports {rst_n scan_en}]
set_input_delay  {*}$core -min $reset_in_min [get_ports {rst_n scan_en}]
set_input_delay  {*}$core -max $scan_in  [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min $scan_in_min [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_out [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0         [get_ports {scan_out[*]}]
