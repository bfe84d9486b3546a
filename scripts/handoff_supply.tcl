# Supply pins and straps

puts "handoff_supply: reading $::env(TSU_ODB)"
read_db $::env(TSU_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set layers $::env(TSU_STRAP_LAYERS)

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

set stream [open $::env(TSU_OUT) w]
puts $stream "# $design supply pins and the straps on [join $layers { and }], written by scripts/handoff_supply.tcl from $::env(TSU_ODB)"
puts $stream "# Coordinates in um from the die origin. Pattern rows give each net's straps of one width on a layer:"
puts $stream "# the spacing between neighbours (smallest and largest), their count and the box that they span."
puts $stream "# Pieces shorter than four times their width, such as via landing pads, are listed as pads."
puts $stream [join {kind net layer direction width pitch_min pitch_max count x_low y_low x_high y_high} \t]

# List the supply pins
set supply_nets {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    lappend supply_nets [$bterm getNet]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set direction [expr {[$box getDX] >= [$box getDY] ? "horizontal" : "vertical"}]
            set width [expr {min([$box getDX], [$box getDY])}]
            puts $stream [join [list pin [$bterm getName] [[$box getTechLayer] getName] $direction [um $width] - - 1 \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
            dict incr pin_layers "[$bterm getName] [[$box getTechLayer] getName]"
            incr pins
        }
    }
}
if {$pins == 0} {
    error "handoff_supply: $design has no supply pin shapes"
}
dict for {key count} $pin_layers {
    puts "handoff_supply: pin $key: $count shapes"
}

# Collect the straps of each supply net on each layer
set straps {}
set pads {}
foreach net [lsort -unique $supply_nets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} {
                continue
            }
            set width [expr {min([$box getDX], [$box getDY])}]
            set direction [expr {[$box getDY] > [$box getDX] ? "vertical" : "horizontal"}]

            # List short pieces, such as via landing pads, on their own
            if {max([$box getDX], [$box getDY]) < 4 * $width} {
                lappend pads [list [$net getName] $layer $box]
                continue
            }
            dict lappend straps [list [$net getName] $layer $width $direction] $box
        }
    }
}

# List each layer's straps and their pattern
foreach layer $layers {
    set found 0
    foreach key [lsort -index 2 -integer -decreasing [lsort [dict keys $straps]]] {
        lassign $key net strap_layer strap_width direction
        if {$strap_layer ne $layer} {
            continue
        }
        set boxes [dict get $straps $key]
        set vertical [expr {$direction eq "vertical"}]
        set centers {}
        foreach box $boxes {
            lappend centers [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        }
        set centers [lsort -integer -unique $centers]
        set pitches {}
        foreach low [lrange $centers 0 end-1] high [lrange $centers 1 end] {
            lappend pitches [expr {$high - $low}]
        }
        set pitch_min -
        set pitch_max -
        if {[llength $pitches]} {
            set pitch_min [um [tcl::mathfunc::min {*}$pitches]]
            set pitch_max [um [tcl::mathfunc::max {*}$pitches]]
        }
        set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        set width [um $strap_width]
        puts $stream [join [list pattern $net $layer $direction $width $pitch_min $pitch_max [llength $centers] \
            [um $x_low] [um $y_low] [um $x_high] [um $y_high]] \t]
        puts "handoff_supply: $net on $layer: [llength $centers] $direction straps $width um wide at a pitch of $pitch_min to $pitch_max um"
        foreach box [lsort -command {apply {{a b} {expr {[$a xMin] + [$a yMin] - [$b xMin] - [$b yMin]}}}} $boxes] {
            puts $stream [join [list strap $net $layer $direction $width - - 1 \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
        }
        incr found
    }
    if {!$found} {
        error "handoff_supply: no supply strap on $layer"
    }
}
foreach pad $pads {
    lassign $pad net layer box
    puts $stream [join [list pad $net $layer - [um [expr {min([$box getDX], [$box getDY])}]] - - 1 \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
puts "handoff_supply: [llength $pads] short pieces listed as pads"
close $stream
puts "handoff_supply: $::env(TSU_OUT)"
