# ============================================================================
# scan_shift.tcl: netlist and expected chains for the shift test
# ============================================================================

set level    $::env(SCAN_LEVEL)
set out_dir  $::env(SCAN_OUT)
file mkdir $out_dir

proc fail {message} {
    puts "SCAN SHIFT FAIL: $message"
    exit 1
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# A bad case edits the database before it is written.
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    source $::env(SCAN_EDIT)
}

# ============================================================================
# Netlist
# ============================================================================

# Taps, fill and decap have no signal pin and no simulation model.
set physical 0
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        odb::dbInst_destroy $inst
        incr physical
    }
}
write_verilog $out_dir/$level.v
puts "Wrote $out_dir/$level.v without $physical physical-only cells."

# Verilator rejects a net that has the name of an instance, which Verilog
# allows, so the simulation's copy renames such nets.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
write_verilog $out_dir/$level.shift.v
puts "Wrote $out_dir/$level.shift.v with $renamed nets renamed."

# ============================================================================
# Chain reports
# ============================================================================

# Every scan flop is an SDFH, whose only output is QN, so a chain of the
# report inverts once per register. A line that does not parse stops the
# check rather than dropping a chain.
proc read_report {path} {
    if {![file readable $path]} {
        fail "chain report $path is missing"
    }
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set chains {}
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq ""} continue
        if {![regexp {^\s*(\S+)\s+(\d+)\s+(\d+)\s*$} $line -> clock chain length]} {
            fail "line $number of $path does not parse: '[string trim $line]'"
        }
        if {[dict exists $chains $chain]} {
            fail "line $number of $path repeats chain $chain"
        }
        dict set chains $chain [list $length [expr {$length % 2}] "report, $clock"]
    }
    if {![dict size $chains]} {
        fail "chain report $path lists no chain"
    }
    return $chains
}

set chains [read_report $::env(SCAN_CHAINS)]

# ============================================================================
# Top segments of the partition chains
# ============================================================================

# From a net, follow the single scan path through buffers, hold delay
# cells, inverters and plain flops until it reaches a partition pin or a
# top-level port.
proc walk {net} {
    set registers 0
    set inversions 0
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return [list $registers $inversions port [$bterm getName]]
            }
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] != 1} {
            set loads {}
            foreach sink $sinks {
                lappend loads "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
            }
            error "[$net getName] feeds [join $loads {, }] on a scan path"
        }
        set sink [lindex $sinks 0]
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            return [list $registers $inversions [$inst getName] [[$sink getMTerm] getName]]
        }
        switch -glob -- $master {
            BUF*    -
            HB*     { set output Y }
            INV*    -
            CKINV*  { set output Y; incr inversions }
            DFFHQN* { set output QN; incr inversions; incr registers }
            SDFH*   { set output QN; incr inversions; incr registers }
            default { error "[$inst getName] ($master) lies on a scan path" }
        }
        set net [[$inst findITerm $output] getNet]
    }
}

# Chain 4e+c runs from scan_in[4e+c] through chain c of u_eng<e> to
# scan_out[4e+c], with the top's own stages on either side.
if {$level eq "ccs_top"} {
    set engine_chains [read_report $::env(SCAN_ENGINE_CHAINS)]
    for {set chain 0} {$chain < 16} {incr chain} {
        set engine u_eng[expr {$chain / 4}]
        set pin [expr {$chain % 4}]
        if {[dict exists $chains $chain]} continue
        if {![dict exists $engine_chains $pin]} {
            fail "the partition's report has no chain $pin"
        }
        lassign [dict get $engine_chains $pin] length inverted

        set segment "scan_in\[$chain\] to $engine"
        set route [catch {
            set into [walk [[$block findBTerm "scan_in\[$chain\]"] getNet]]
            lassign $into in_registers in_inversions end pin_name
            if {$end ne $engine || $pin_name ne "scan_in\[$pin\]"} {
                error "scan_in\[$chain\] reaches $end/$pin_name"
            }
            set segment "$engine/scan_out\[$pin\] to scan_out\[$chain\]"
            set source [[$block findInst $engine] findITerm "scan_out\[$pin\]"]
            set out_of [walk [$source getNet]]
            lassign $out_of out_registers out_inversions end pin_name
            if {$end ne "port" || $pin_name ne "scan_out\[$chain\]"} {
                error "$engine/scan_out\[$pin\] reaches $end $pin_name"
            }
        } reason]

        # A chain whose top route is wrong has no expected length, and fails.
        if {$route} {
            puts "Chain $chain, $segment: $reason"
            dict set chains $chain [list -1 0 "$segment: $reason"]
            continue
        }
        set total [expr {$length + $in_registers + $out_registers}]
        set parity [expr {($inverted + $in_inversions + $out_inversions) % 2}]
        dict set chains $chain [list $total $parity \
            "partition chain $pin, top stages $in_registers in and $out_registers out"]
    }
}

# ============================================================================
# Expected chains
# ============================================================================

set channel [open $out_dir/$level.expected w]
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] length inverted source
    puts $channel [format "%-3d %6d %d  %s" $chain $length $inverted $source]
}
close $channel
puts "Wrote $out_dir/$level.expected with [dict size $chains] chains."
