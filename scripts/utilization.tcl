# Partition utilization

set check_name utilization
source [file join [file dirname [info script]] check_lib.tcl]

set target 62.0

# Open the routed partition
if {![info exists ::env(TSU_ODB)] || ![file readable $::env(TSU_ODB)]} {
    verdict partition_utilization 0 "no database" "$target% or more"
    finish
}
puts "utilization: reading $::env(TSU_ODB)"
read_db $::env(TSU_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Sum the cell area
# Taps, scan flops, the clock tree and repair buffers count as cells. Fill and
# decap cells are left out.
set cell_area 0.0
set macro_area 0.0
set cells 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($unit * $unit)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isFiller]} {
        incr fill
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# Count the routed nets
# A placed database gives a lower figure, which is printed but is not the
# routed figure that the target is set for.
set routed 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "utilization: [$block getName], $cells cells, $fill fill and decap cells left out, $routed of $signal_nets signal nets routed"

# Compare with the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($unit * $unit)}]
set free_area [expr {$core_area - $macro_area}]
if {$cells == 0 || $free_area <= 0} {
    verdict partition_utilization 0 "no cells or no core" "$target% or more"
} else {
    set utilization [expr {100.0 * $cell_area / $free_area}]
    set figure [format "%.2f%% = %.2f um2 of cells / %.2f um2 of core" $utilization $cell_area $free_area]
    if {$macro_area > 0} {
        append figure [format " (%.2f um2 of macros left out)" $macro_area]
    }
    verdict partition_utilization [expr {$utilization >= $target}] $figure "$target% or more"
}

finish
