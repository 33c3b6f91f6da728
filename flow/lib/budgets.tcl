# ============================================================================
# budgets.tcl: partition port budgets from the placed top
# ============================================================================

source flow/lib/kit.tcl

load_stage 5_place
read_constraints $func_sdc
set_parasitics
estimate_parasitics -placement

# Input budget: the latest arrival at the partition pin. Output budget:
# the period less the time at which the top still needs the data there.
proc pin_budget {pin direction} {
    set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    set end [lindex $ends 0]
    foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
            set arrival [get_property $point arrival]
        }
    }
    if {$direction eq "input"} {
        return $arrival
    }
    set period [get_property [get_property $end endpoint_clock] period]
    return [expr {$period - ($arrival + [get_property $end slack])}]
}

set budgets {}
foreach {name orientation} $partitions {
    foreach pin [get_pins $name/*] {
        set port [get_property $pin lib_pin_name]
        regsub {\[[0-9]+\]$} $port {} group
        if {$group in {clk}} continue
        set direction [get_property $pin direction]
        set value [pin_budget $pin $direction]
        if {$value eq ""} continue
        set key [list $group $direction]
        if {![dict exists $budgets $key] || $value > [dict get $budgets $key]} {
            dict set budgets $key $value
        }
    }
}

set channel [open $stage_dir/partition_budgets.txt w]
puts $channel [format "%-20s %-6s %9s" port direction "ps"]
dict for {key value} $budgets {
    puts $channel [format "%-20s %-6s %9.1f" {*}$key $value]
}
close $channel
