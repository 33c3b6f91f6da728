# ============================================================================
# pin_order.tcl: pin order of a level from its database
# ============================================================================

set level    $::env(PINS_LEVEL)
set database $::env(PINS_DB)
set run      $::env(PINS_RUN)
set output   $::env(PINS_OUT)

if {$run eq ""} {
    utl::error FLW 90 "no run named for $database (PINS_RUN)"
}
if {![file exists $database]} {
    utl::error FLW 91 "database $database is missing"
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    utl::error FLW 92 "$database holds [$block getName], not $level"
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_width  [expr {[$die xMax] - $die_x}]
set die_height [expr {[$die yMax] - $die_y}]

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc thousands {number} {
    return [regsub -all {\d(?=(\d{3})+$)} $number {&,}]
}

proc direction_name {io_type} {
    return [dict get {INPUT input OUTPUT output INOUT inout FEEDTHRU feedthrough} $io_type]
}

# $rows holds the header first. Every column is as wide as its widest cell.
proc table {rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach cell $row {
            set length [string length $cell]
            if {$column >= [llength $widths]} {
                lappend widths $length
            } elseif {$length > [lindex $widths $column]} {
                lset widths $column $length
            }
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule]
    set first 1
    foreach row $rows {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-${width}s" $cell]
        }
        lappend lines [string trimright [join $cells " "]]
        if {$first} {
            lappend lines $rule
            set first 0
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

proc heading {text mark} {
    return "$text\n[string repeat $mark [string length $text]]"
}

# ============================================================================
# Signal pins by edge
# ============================================================================

# A pin belongs to the die edge that its shape lies nearest. Offsets run
# from the west end of the north and south edges and from the south end of
# the east and west edges to the centre of the pin.
set edges {north south east west}
foreach edge $edges {
    set pins($edge) {}
}
set supplies {}
set unplaced {}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies $bterm
        continue
    }
    set shape {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set shape $box
            break
        }
        if {$shape ne ""} {
            break
        }
    }
    if {$shape eq ""} {
        lappend unplaced $name
        continue
    }

    set gaps [dict create \
        west  [expr {[$shape xMin] - $die_x}] \
        east  [expr {[$die xMax] - [$shape xMax]}] \
        south [expr {[$shape yMin] - $die_y}] \
        north [expr {[$die yMax] - [$shape yMax]}]]
    set edge west
    dict for {side gap} $gaps {
        if {$gap < [dict get $gaps $edge]} {
            set edge $side
        }
    }
    if {$edge in {north south}} {
        set offset [expr {([$shape xMin] + [$shape xMax]) / 2.0 - $die_x}]
    } else {
        set offset [expr {([$shape yMin] + [$shape yMax]) / 2.0 - $die_y}]
    }
    lappend pins($edge) [list $offset $name [direction_name [$bterm getIoType]] [[$shape getTechLayer] getName]]
}

if {[llength $unplaced] > 0} {
    utl::error FLW 93 "[llength $unplaced] pins of $level have no shape: [lrange $unplaced 0 9]"
}

# ============================================================================
# Supply straps
# ============================================================================

# Straps are grouped by net, layer, direction and width. The position of a
# strap is its centre line, from the south edge for horizontal straps and
# from the west edge for vertical ones.
set strap_rows {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $supplies] {
    array unset groups
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set width  [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            if {$width >= $height} {
                set key [list [[$box getTechLayer] getName] horizontal $height]
                lappend groups($key) [expr {([$box yMin] + [$box yMax]) / 2.0 - $die_y}]
            } else {
                set key [list [[$box getTechLayer] getName] vertical $width]
                lappend groups($key) [expr {([$box xMin] + [$box xMax]) / 2.0 - $die_x}]
            }
        }
    }
    if {[array size groups] == 0} {
        utl::error FLW 94 "supply pin [$bterm getName] of $level has no shape"
    }
    foreach key [lsort [array names groups]] {
        lassign $key layer direction width
        set positions [lsort -real -unique $groups($key)]
        set steps {}
        for {set index 1} {$index < [llength $positions]} {incr index} {
            lappend steps [microns [expr {[lindex $positions $index] - [lindex $positions $index-1]}]]
        }
        set steps [lsort -real -unique $steps]
        if {[llength $steps] == 0} {
            set pitch "-"
        } elseif {[llength $steps] == 1} {
            set pitch [lindex $steps 0]
        } else {
            set pitch "[lindex $steps 0] to [lindex $steps end]"
        }
        lappend strap_rows [list [$bterm getName] $layer $direction [llength $groups($key)] [microns $width] \
            $pitch [microns [lindex $positions 0]] [microns [lindex $positions end]]]
    }
}

# ============================================================================
# Document
# ============================================================================

set along {north "west to east" south "west to east" east "south to north" west "south to north"}
set total 0
set summary [list {Edge Pins Layers}]
foreach edge $edges {
    set pins($edge) [lsort -real -index 0 $pins($edge)]
    set count [llength $pins($edge)]
    incr total $count
    set layers [lsort -unique [lmap pin $pins($edge) {lindex $pin 3}]]
    lappend summary [list $edge $count [expr {$count ? [join $layers ", "] : "-"}]]
}

set title "$level pin order"
set text {}
lappend text ".. [string repeat = 74]"
lappend text ".. pins_$level.rst: pin order of $level"
lappend text ".. [string repeat = 74]"
lappend text ""
lappend text [string repeat = [string length $title]]
lappend text $title
lappend text [string repeat = [string length $title]]
lappend text ""
lappend text "This file is generated. It was written by ``scripts/pin_order.tcl``"
lappend text "(``make pin-order``) from ``$database`` of run $run, and is"
lappend text "written again, not edited, when the pins move."
lappend text ""
lappend text [heading "1. Outline" =]
lappend text ""
lappend text "The die of ``$level`` is [microns $die_width] x [microns $die_height] um. Offsets are"
lappend text "measured to the centre of each pin, from the west end of the north and"
lappend text "south edges and from the south end of the east and west edges. The"
lappend text "following table gives the [thousands $total] signal pins by edge."
lappend text ""
lappend text [table $summary]
lappend text ""

set section 2
foreach edge $edges {
    set count [llength $pins($edge)]
    set name "[string toupper [string index $edge 0]][string range $edge 1 end] edge"
    lappend text [heading "$section. $name" =]
    lappend text ""
    if {$count == 0} {
        lappend text "The $edge edge has no signal pins."
    } else {
        lappend text "The following table gives the [thousands $count] pins of the $edge edge in order from"
        lappend text "[dict get $along $edge]."
        lappend text ""
        set rows [list {Order Pin Direction Layer {Offset (um)}}]
        set order 0
        foreach pin $pins($edge) {
            lassign $pin offset pin_name pin_direction layer
            lappend rows [list [incr order] ``$pin_name`` $pin_direction $layer [microns $offset]]
        }
        lappend text [table $rows]
    }
    lappend text ""
    incr section
}

lappend text [heading "$section. Supply pins" =]
lappend text ""
lappend text "The following table gives the straps of the supply pins. A strap's"
lappend text "position is its centre line, measured from the south edge for"
lappend text "horizontal straps and from the west edge for vertical ones."
lappend text ""
lappend text [table [concat [list {Net Layer Direction Straps {Width (um)} {Pitch (um)} {First (um)} {Last (um)}}] \
    $strap_rows]]

file mkdir [file dirname $output]
set channel [open $output.tmp w]
puts $channel [join $text \n]
close $channel
file rename -force $output.tmp $output
utl::info FLW 95 "$output: $total signal pins, [llength $strap_rows] strap groups"
