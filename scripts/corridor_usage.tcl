# Horizontal track usage across the centre columns
#
# Run in openroad with TSU_ODB (the placed top) and TSU_OUT (a folder). It
# routes the top globally, as the flow would, and counts the global-route
# guides that cross each vertical cut line in the north band on every
# horizontal layer, against the tracks of that layer along the cut. Cuts
# inside a macro's span see only the layers above it.

set out $::env(TSU_OUT)
file mkdir $out
read_db $::env(TSU_ODB)

# Route as the flow does
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
global_route -guide_file $out/route.guide -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($unit)}]

# Find the north band above the partitions
set band_bottom 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsu_port"} {
        set box [$inst getBBox]
        set band_bottom [expr {max($band_bottom, [$box yMax] / double($unit))}]
    }
}

# Cut lines: through each centre column's macros, its free half, and the column boundary
set cuts {96.13 117.13 156.13 195.13 215.13}
set layers {M2 M4 M6}
# M2 has seven tracks in every 0.27 um row
set pitch [dict create M2 [expr {0.27 / 7}] M4 0.048 M6 0.064]
set adjustment 0.25

# Read the guides
set demand [dict create]
set stream [open $out/route.guide]
set net ""
while {[gets $stream line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 5} {
        lassign $words x1 y1 x2 y2 layer
        if {[lsearch $layers $layer] < 0} {
            continue
        }
        set x1 [expr {$x1 / double($unit)}]
        set x2 [expr {$x2 / double($unit)}]
        set ymid [expr {($y1 + $y2) / 2.0 / $unit}]
        if {$ymid < $band_bottom} {
            continue
        }
        foreach cut $cuts {
            if {$x1 < $cut && $x2 > $cut} {
                dict incr demand "$cut $layer"
            }
        }
    }
}
close $stream

# Take out the tracks that macros block along each cut
proc blocked_height {block unit cut layer} {
    set height 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "tsu_port"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] / double($unit) < $cut && [$box xMax] / double($unit) > $cut && $layer ne "M6"} {
            set height [expr {$height + ([$box yMax] - [$box yMin]) / double($unit)}]
        }
    }
    return $height
}

set worst 0.0
foreach cut $cuts {
    set used 0
    set tracks 0.0
    foreach layer $layers {
        set span [expr {$die_top - $band_bottom - [blocked_height $block $unit $cut $layer]}]
        set layer_tracks [expr {floor($span / [dict get $pitch $layer]) * (1.0 - $adjustment)}]
        set layer_used [expr {[dict exists $demand "$cut $layer"] ? [dict get $demand "$cut $layer"] : 0}]
        puts [format "corridor: x %6.1f um %s %5d of %6.0f tracks" $cut $layer $layer_used $layer_tracks]
        incr used $layer_used
        set tracks [expr {$tracks + $layer_tracks}]
    }
    set share [expr {100.0 * $used / $tracks}]
    set worst [expr {max($worst, $share)}]
    puts [format "CORRIDOR x %6.1f um: %d of %.0f horizontal tracks, %.1f%%" $cut $used $tracks $share]
}
puts [format "CORRIDOR worst %.1f%% (plan: about 70%%)" $worst]
