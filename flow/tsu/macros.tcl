# tsu partition and macro placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($unit)}]
set height [expr {[$die dy] / double($unit)}]
set column [expr {$width / 4}]

proc to_dbu {microns unit} {
    return [expr {round($microns * $unit)}]
}

# Find the partitions and the delay buffer macros
# Each is numbered by the first index in its name (g_column[2].u_port is
# port 2), so the scripts follow the RTL's naming without listing it.
proc port_of {inst} {
    if {![regexp {(\d+)} [$inst getName] -> port]} {
        error "macros: [$inst getName] carries no port number"
    }
    return $port
}
set partitions {}
set memories {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        tsu_port           { dict set partitions [port_of $inst] $inst }
        fakeregfile_128x64 { lappend memories $inst }
    }
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3}} {
    error "macros: expected partitions 0 to 3, found [dict keys $partitions]"
}

# Place the partitions in a row along the south edge
# Each partition is centred in its column, so the channels between them are
# the column width less the partition width.
set south $::env(TSU_SOUTH_CHANNEL)
dict for {port partition} $partitions {
    set partition_width [expr {[[$partition getMaster] getWidth] / double($unit)}]
    set x [expr {round(($port * $column + ($column - $partition_width) / 2) / 0.054) * 0.054}]

    # Put the partition's pins on the top's M5 tracks
    # The pins sit on the partition's own 48 nm M5 grid. Off the top's grid,
    # the router found no access point to the core_clk pins (DRT-0073).
    set x [expr {round($x / 0.048) * 0.048}]
    $partition setOrient R0
    $partition setLocation [to_dbu $x $unit] [to_dbu $south $unit]
    $partition setPlacementStatus FIRM
    puts [format "macros: %s at (%.3f, %.3f)" [$partition getName] $x $south]
}

# Place each port's delay buffer in the outer half of its column
# The low half stands on the outer side mirrored (MY) and the high half on the
# inner side (R0), so both pin edges face the merge logic between them.
# Columns 0 and 1 have their outer side to the west, columns 2 and 3 to the
# east. The macros hang from the strip that holds the input stage along the
# north edge, which leaves the corridor below them for traffic to the centre.
set macro_width 8.36
set macro_height 33.6
set gap $::env(TSU_MACRO_GAP)
set inset $::env(TSU_MACRO_INSET)
set top [expr {$height - $::env(TSU_MACRO_TOP)}]

# Snap the origin to 2.16 um in y and 0.432 um in x, common multiples of the
# row and M4 track pitches and of the site and M5 track pitches
set macro_y [expr {floor(($top - $macro_height) / 2.16) * 2.16}]
set placed 0
foreach inst $memories {
    set name [$inst getName]
    set port [port_of $inst]
    if {![regexp {u_ram_(low|high)$} $name -> half]} {
        error "macros: unexpected macro $name"
    }
    if {$port < 2} {
        set pair_west [expr {$port * $column + $inset}]
    } else {
        set pair_west [expr {($port + 1) * $column - $inset - 2 * $macro_width - $gap}]
    }
    if {$half eq "low"} {
        set x $pair_west
        set orient MY
    } else {
        set x [expr {$pair_west + $macro_width + $gap}]
        set orient R0
    }
    set x [expr {round($x / 0.432) * 0.432}]
    $inst setOrient $orient
    $inst setLocation [to_dbu $x $unit] [to_dbu $macro_y $unit]
    $inst setPlacementStatus FIRM
    puts [format "macros: %s %s at (%.3f, %.3f)" $name $orient $x $macro_y]
    incr placed
}
if {$placed != 8} {
    error "macros: found $placed delay buffer macros, expected 8"
}
