# ============================================================================
# eco.tcl: fold_engine change round on the final database
# ============================================================================

# ============================================================================
# Input clock gates
# ============================================================================

# The beat queue's clock gates take their enable from beat_valid, whose
# budget counts from the mean register arrival, but the tree puts each gate
# about 125 ps ahead of it (enable at -33 ps after global routing in run
# fe-23, with 87 ps of hold to spare at FF). Buffers on each gate's clock
# pin delay the gate and its registers until the enable meets with margin.
# Paths from those registers had 200 ps to spare in the same run.
set input_gate_pattern {u_front.u_beat_queue.*u_icg}
set input_gate_buffer  BUFx2_ASAP7_75t_L
set input_gate_margin  10
set input_gate_stages  6
set delayed_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match $input_gate_pattern $name]} continue
    for {set stage 0} {$stage < $input_gate_stages} {incr stage} {
        set path [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max] 0]
        if {[get_property $path slack] >= $input_gate_margin} break
        lassign [$inst getLocation] x y
        set buffer input_gate_delay_$delayed_gates
        insert_buffer -buffer_cell $input_gate_buffer -load_pins [get_pins $name/CLK] \
            -location [list [microns $x] [microns $y]] -buffer_name $buffer -net_name ${buffer}_net
        incr delayed_gates
    }
}
utl::info FLW 84 "Clock gates with an input enable: $delayed_gates delay buffers."

# ============================================================================
# Repair
# ============================================================================

# Repair of the last setup and hold misses on extracted parasitics.
use_slvt 1
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -max_utilization $max_utilization
use_slvt 0
use_delay_cells 1
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
use_delay_cells 0
