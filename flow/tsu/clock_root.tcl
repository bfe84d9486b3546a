# tsu clock root placement

# Place the root mux, the five regional gates and their enable registers at
# the middle of the north edge, where core_clk enters. The enable path is
# launched late and captured early at the gate, so each register sits beside
# its gate. The cells are left FIRM for the placers.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set root_x [expr {([$die xMin] + [$die xMax]) / 2}]
set root_y [expr {[$die yMax] - round(3.0 * $unit)}]

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return NULL
}

# Collect the cells placed so far near the root
set nearby {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $root_x) < 40 * $unit && abs([$box yMin] - $root_y) < 20 * $unit} {
        lappend nearby [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Put a cell on the first free sites next to a point
proc place_near {block inst x y nearby_name} {
    upvar $nearby_name nearby
    set master [$inst getMaster]
    set cell_width [$master getWidth]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
    }
    foreach entry [lsort -integer -index 0 $rows] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [$row getSpacing]
        set column [expr {($x - [$box xMin]) / $site}]
        for {set step 0} {$step < 200} {incr step} {
            foreach sign {1 -1} {
                set left [expr {[$box xMin] + ($column + $sign * $step) * $site}]
                set right [expr {$left + $cell_width}]
                if {$left < [$box xMin] || $right > [$box xMax]} {
                    continue
                }
                set free 1
                foreach taken $nearby {
                    lassign $taken x1 y1 x2 y2
                    if {$left < $x2 && $x1 < $right && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $left [$box yMin]
                    $inst setPlacementStatus FIRM
                    lappend nearby [list $left [$box yMin] $right [$box yMax]]
                    return
                }
            }
        }
    }
    error "clock_root: no free sites for [$inst getName]"
}

# Find the root mux on the core_clk port
set mux NULL
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
        set mux [$iterm getInst]
    }
}
if {$mux eq "NULL"} {
    error "clock_root: core_clk drives no clock mux"
}
place_near $block $mux $root_x $root_y nearby
set select_inverter [driver_of [$mux findITerm A2]]
if {$select_inverter ne "NULL"} {
    place_near $block $select_inverter $root_x $root_y nearby
}

# Place each gate below the mux with its enable register beside it
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set row_height [expr {round(0.27 * $unit)}]
set index 0
foreach gate $gates {
    set gate_x [expr {$root_x + ($index - 2) * round(3.0 * $unit)}]
    set gate_y [expr {$root_y - 2 * $row_height}]
    place_near $block $gate $gate_x $gate_y nearby

    # Follow the enable back through buffers and inverters to its register
    set driver [driver_of [$gate findITerm ENA]]
    while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        place_near $block $driver $gate_x [expr {$gate_y - $row_height}] nearby
        set driver [driver_of [$driver findITerm A]]
    }
    if {$driver eq "NULL" || ![regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
        error "clock_root: no enable register behind [$gate getName]"
    }
    place_near $block $driver $gate_x [expr {$gate_y - 2 * $row_height}] nearby
    puts "clock_root: [$gate getName] with [$driver getName]"
    incr index
}
puts "clock_root: [llength $gates] gates placed at the root"
