# ============================================================================
# edit.tcl: partition chain 1 cut halfway along
# ============================================================================

# The register 900 places before scan_out[1] takes its scan input from
# scan_en, which is held high in shift, so nothing before it comes out.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_out\[1\]"] getNet]
set registers 0
while {$registers < 900} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "chain 1 ends after $registers registers"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
        incr registers
        set input [$driver findITerm SI]
    } else {
        set input [$driver findITerm A]
    }
    set net [$input getNet]
}
$input disconnect
$input connect [[$block findBTerm scan_en] getNet]
puts "Cut chain 1 at [$driver getName]."
