# ============================================================================
# picture.tcl: instance outlines of a stage for its layout picture
# ============================================================================

# PICTURE_DB and PICTURE_OUT take a database and an output stem outside the
# stage directory. PICTURE_NETLIST also writes the database's netlist and
# appends each instance's name to its box, for the picture by unit.
if {[info exists ::env(PICTURE_OUT)]} {
    set stem $::env(PICTURE_OUT)
    set database $::env(PICTURE_DB)
} else {
    set stem $::env(STAGE_DIR)/$::env(PICTURE_STAGE)
    set database $stem.odb
}
set named [info exists ::env(PICTURE_NETLIST)]

read_db $database
set block [ord::get_db_block]
set channel [open $stem.boxes w]

proc put_box {channel kind box {name ""}} {
    puts $channel [string trimright "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name"]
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
    put_box $channel $kind [$inst getBBox] [expr {$named ? [$inst getName] : ""}]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        put_box $channel pin [$bpin getBBox] [expr {$named ? [$bterm getName] : ""}]
    }
}
close $channel

if {$named} {
    write_verilog $::env(PICTURE_NETLIST)
}
