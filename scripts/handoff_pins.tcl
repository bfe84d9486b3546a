# Block pin list

puts "handoff_pins: reading $::env(TSU_ODB)"
read_db $::env(TSU_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Name the die edge nearest a shape
# A shape longer than half the die, such as a supply strap, is on no one edge.
proc nearest_edge {box} {
    global die
    if {[$box getDX] * 2 > [$die dx] || [$box getDY] * 2 > [$die dy]} {
        return -
    }
    set gaps [list \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}]]
    set best {}
    foreach {edge gap} $gaps {
        if {$best eq "" || $gap < $smallest} {
            set best $edge
            set smallest $gap
        }
    }
    return $best
}

# Write every shape of every pin
set stream [open $::env(TSU_OUT) w]
puts $stream "# $design block pins, written by scripts/handoff_pins.tcl from $::env(TSU_ODB)"
puts $stream "# Coordinates in um from the die origin. A pin with several shapes has one row per shape."
puts $stream [join {pin direction use layer x_low y_low x_high y_high x_center y_center edge} \t]
set bterms [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]]
set unplaced {}
set shapes 0
set by_layer {}
foreach bterm $bterms {
    set placed 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set row [list [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] $layer \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
                [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
                [nearest_edge $box]]
            puts $stream [join $row \t]
            dict incr by_layer "$layer [string tolower [$bterm getSigType]]"
            incr shapes
            incr placed
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
close $stream

# Report and refuse unplaced pins
puts "handoff_pins: [llength $bterms] pins with $shapes shapes in $::env(TSU_OUT)"
dict for {key count} $by_layer {
    puts "handoff_pins:   $key: $count shapes"
}
if {[llength $bterms] == 0} {
    error "handoff_pins: $design has no pins"
}
if {[llength $unplaced]} {
    error "handoff_pins: [llength $unplaced] pins have no shape, [lindex $unplaced 0] first"
}
