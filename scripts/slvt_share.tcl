# SLVT share

set check_name slvt_share
source [file join [file dirname [info script]] check_lib.tcl]

set limit 32.0

# A stricter limit can be given for a failure demonstration, never a looser one
if {[info exists ::env(TSU_SLVT_LIMIT)]} {
    if {![string is double -strict $::env(TSU_SLVT_LIMIT)] || $::env(TSU_SLVT_LIMIT) > $limit} {
        verdict slvt_share 0 "limit $::env(TSU_SLVT_LIMIT) refused" "$limit% or less"
        finish
    }
    set limit $::env(TSU_SLVT_LIMIT)
}

# Open the level
if {![info exists ::env(TSU_ODB)] || ![file readable $::env(TSU_ODB)]} {
    verdict slvt_share 0 "no database" "$limit% or less"
    finish
}
puts "slvt_share: reading $::env(TSU_ODB)"
read_db $::env(TSU_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set level [$block getName]

# Count logic cells by threshold voltage
# Fill, decap and tap cells carry no logic and are left out, as are the
# macros and partitions. The fill and decap set has SLVT members of its own.
set cells 0
set slvt 0
set area 0.0
set slvt_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / ($unit * $unit)}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $cell_area}]
    }
}

# Judge the share by count
if {$cells == 0} {
    verdict $level/slvt_share 0 "no standard cells" "$limit% or less"
} else {
    set by_count [expr {100.0 * $slvt / $cells}]
    set by_area [expr {100.0 * $slvt_area / $area}]
    set figure [format "%.2f%% by count (%d of %d cells), %.2f%% by area (%.2f of %.2f um2)" \
        $by_count $slvt $cells $by_area $slvt_area $area]
    verdict $level/slvt_share [expr {$by_count <= $limit}] $figure "$limit% or less by count"
}

finish
