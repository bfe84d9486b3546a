# Top channel widths

set check_name channel_widths
source [file join [file dirname [info script]] check_lib.tcl]

set limit 10.0

# A stricter limit can be given for a failure demonstration, never a looser one
if {[info exists ::env(TSU_CHANNEL_LIMIT)]} {
    if {![string is double -strict $::env(TSU_CHANNEL_LIMIT)] || $::env(TSU_CHANNEL_LIMIT) > $limit} {
        verdict channels 0 "limit $::env(TSU_CHANNEL_LIMIT) refused" "$limit um at most"
        finish
    }
    set limit $::env(TSU_CHANNEL_LIMIT)
}

# Open the top
if {![info exists ::env(TSU_ODB)] || ![file readable $::env(TSU_ODB)]} {
    verdict channels 0 "no database" "$limit um at most"
    finish
}
puts "channel_widths: reading $::env(TSU_ODB)"
read_db $::env(TSU_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Find the partitions and macros
set partitions {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        verdict channels 0 "[$inst getName] is not placed" "$limit um at most"
        finish
    }
    if {[$master getName] eq "tsu_port"} {
        lappend partitions $inst
    } else {
        lappend macros $inst
    }
}
puts "channel_widths: [llength $partitions] partitions, [llength $macros] macros"
if {[llength $partitions] != 4 || [llength $macros] != 8} {
    verdict channels 0 "[llength $partitions] partitions and [llength $macros] macros, expected 4 and 8" "$limit um at most"
    finish
}

proc by_x {a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}

# Short names: port2 for g_column[2].u_port, ram2_low for its low macro
proc label {inst} {
    set name [$inst getName]
    if {[regexp {(\d+).*u_ram_(low|high)$} $name -> port half]} {
        return ram${port}_$half
    }
    if {[regexp {(\d+).*u_port$} $name -> port]} {
        return port$port
    }
    return $name
}

# Gaps along x in a row of blocks, with the die edges at both ends
proc gaps {row die} {
    set row [lsort -command by_x $row]
    set edges [list [list west [$die xMin]]]
    foreach inst $row {
        set box [$inst getBBox]
        lappend edges [list [label $inst] [$box xMin] [$box xMax]]
    }
    lappend edges [list east [$die xMax] [$die xMax]]
    set found {}
    for {set index 1} {$index < [llength $edges]} {incr index} {
        set west [lindex $edges [expr {$index - 1}]]
        set east [lindex $edges $index]
        lappend found [list [lindex $west 0] [lindex $east 0] [lindex $west end] [lindex $east 1]]
    }
    return $found
}

# Collect the centres of the logic cells in a band
proc logic_centres {block y1 y2} {
    set centres {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        set box [$inst getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y > $y1 && $y < $y2} {
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return $centres
}

# Judge the channels beside and between the partitions
foreach gap [gaps $partitions $die] {
    lassign $gap west east x1 x2
    set width [expr {($x2 - $x1) / $unit}]
    verdict channel/$west-$east [expr {$width <= $limit}] [format "%.3f um" $width] "$limit um at most"
}

# Judge the south channel under the partitions
set bottom [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set width [expr {($bottom - [$die yMin]) / $unit}]
verdict channel/south [expr {$width <= $limit}] [format "%.3f um" $width] "$limit um at most"

# Judge the macro gaps of the north band
# A gap between two macros that holds logic cells, such as the merge logic
# between the two macros of a port, is a placement region and not a channel.
# Such gaps are listed without a verdict. The gaps to the die edges are
# always channels.
set low [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set high [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
set centres [logic_centres $block $low $high]
foreach gap [gaps $macros $die] {
    lassign $gap west east x1 x2
    set width [expr {($x2 - $x1) / $unit}]
    set cells [llength [lmap x $centres {expr {$x > $x1 && $x < $x2 ? $x : [continue]}}]]
    if {$cells > 0 && $west ne "west" && $east ne "east"} {
        puts [format "channel_widths: %s-%s is %.3f um wide and holds %d logic cells, a placement region" \
            $west $east $width $cells]
        continue
    }
    verdict channel/$west-$east [expr {$width <= $limit}] [format "%.3f um" $width] "$limit um at most"
}

finish
