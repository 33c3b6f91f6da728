# ============================================================================
# picture.tcl: instance outlines of a stage for its layout picture
# ============================================================================

read_db $::env(STAGE_DIR)/$::env(PICTURE_STAGE).odb
set block [ord::get_db_block]
set channel [open $::env(STAGE_DIR)/$::env(PICTURE_STAGE).boxes w]

proc put_box {channel kind box} {
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put_box $channel die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind [expr {[string match fakeram* $name] ? "sram" : "partition"}]
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[string match SDFH* $name] || [string match ICG* $name]} {
        set kind flop
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        set kind buffer
    } else {
        set kind logic
    }
    put_box $channel $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        put_box $channel pin [$bpin getBBox]
    }
}
close $channel
