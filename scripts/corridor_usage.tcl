# Horizontal track usage across the centre columns
#
# Run in openroad with TSU_ODB (the top after its tree) and TSU_OUT (a
# folder). It routes the top globally, with the flow's layer adjustments, and
# counts the global-route guides that cross each vertical cut line in the
# north band on every horizontal layer, against three quarters of the tracks
# of that layer along the cut, the measure of r10 to r15. Cuts inside a
# macro's span see only the layers above it.

set out $::env(TSU_OUT)
file mkdir $out
read_db $::env(TSU_ODB)

# Route as the flow does
# The layer adjustments are those of the flow's global route hook, read from
# it; the platform's flat 25% applies where it sets none.
set_global_routing_layer_adjustment M2-M7 0.25
set stream [open [file join [file dirname [info script]] .. flow tsu grt_pre.tcl]]
foreach line [split [read $stream] "\n"] {
    if {[string match "set_global_routing_layer_adjustment *" $line]} {
        puts "corridor: $line"
        eval $line
    }
}
close $stream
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

# Count the guides that cross each cut
set demand [dict create]
proc count_guide {x1 y1 x2 y2 layer} {
    global layers unit band_bottom cuts demand
    if {[lsearch $layers $layer] < 0} {
        return
    }
    set x1 [expr {$x1 / double($unit)}]
    set x2 [expr {$x2 / double($unit)}]
    set ymid [expr {($y1 + $y2) / 2.0 / $unit}]
    if {$ymid < $band_bottom} {
        return
    }
    foreach cut $cuts {
        if {$x1 < $cut && $x2 > $cut} {
            dict incr demand "$cut $layer"
        }
    }
}
set guides 0
set stream [open $out/route.guide]
while {[gets $stream line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 5} {
        count_guide {*}$words
        incr guides
    }
}
close $stream
if {$guides == 0} {
    puts "CORRIDOR FAIL: no global-route guides read"
    exit 1
}
puts "corridor: $guides guides read"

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
