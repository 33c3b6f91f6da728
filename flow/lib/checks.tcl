# ============================================================================
# checks.tcl: stage checks that stop the flow
# ============================================================================

proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -generated_clocks -loops
    set report [sta::redirect_string_end]
    puts $report
    if {[regexp -line {^Warning: There (is|are) [0-9]+ } $report]} {
        utl::error FLW 30 "Timing setup has unconstrained or unclocked items."
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            utl::error FLW 31 "Macro $name is not fixed."
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 32 "Macro $name lies outside the core."
        }
        lassign [$inst getLocation] x y
        if {$x % 1 || $y % 1} {
            utl::error FLW 33 "Macro $name is off the manufacturing grid."
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
                utl::error FLW 34 "Macros $name and $other overlap."
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc check_supplies {} {
    connect_supplies
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                utl::warn FLW 35 "[$inst getName]/[[$iterm getMTerm] getName] has no supply."
                incr open
            }
        }
    }
    if {$open > 0} {
        utl::error FLW 36 "$open supply pins are unconnected."
    }
}
