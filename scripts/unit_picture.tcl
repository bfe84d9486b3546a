# Top units picture

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set odb_file [setting TSU_ODB ""]
set image [setting TSU_IMAGE ""]
set run [setting TSU_RUN unnamed]
set cut [setting TSU_CUT_X 96.1]
set python [setting PYTHON_EXE ""]
set out [setting TSU_OUT [file join $root build census]]
if {![file readable $odb_file] || $image eq "" || $python eq ""} {
    error "unit_picture: needs TSU_ODB (readable), TSU_IMAGE and PYTHON_EXE"
}
file mkdir $out
puts "unit_picture: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Unit of a named cell, from its hierarchical name
proc named_unit {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^g_column\[(\d)\]\.u_egress\.u_(extract|fcs)\.} $name -> column kind]} {
        return $kind$column
    }
    if {[regexp {^g_column\[(\d)\]\.} $name -> column]} {
        return egress$column
    }
    if {[regexp {^u_(clocks|tod|cfg|correct)\.} $name -> kind]} {
        return $kind
    }
    if {[regexp {^(its\d_|center_)} $name]} {
        return top
    }
    return ""
}

# Kind of a cell as the flow made it
# Clock tree, hold and repair buffers are drawn as such. Every other cell is
# drawn in its unit.
proc cell_kind {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^hold\d+$} $name]} {
        return hold
    }
    if {[regexp {^(clkbuf|clkload|cts|clock_|tx_clock_|scan_clock_)} $name] || [string match ICG* $master]
            || [string match u_clocks.u_mux* $name]} {
        return clock
    }
    if {[regexp {^(rebuffer|split|clone|gate_clone|place|wire|max_length|load_slew|fanout)\d+$} $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                return clock
            }
        }
        return repair
    }
    if {[regexp {^(input\d+|output\d+|port_buffer_|scan_out_)} $name] || [string match TIE* $master]} {
        return other
    }
    return logic
}

# Sort the cells
set cells {}
set blocks {}
set units [dict create]
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocks $inst
        continue
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set kind [cell_kind $inst]
    lappend cells [list $inst $kind]
    set named [named_unit [$inst getName]]
    if {$named ne ""} {
        dict set units [$inst getName] $named
        lappend pending $inst
    }
}
puts "unit_picture: [llength $cells] cells, [dict size $units] named by their unit"

# Give each unnamed cell the unit of the nearest named cell it feeds
# Synthesis flattened the top, so most gates carry no hierarchy. A gate is
# drawn in the unit of the nearest register or named cell in its fanout,
# found breadth first backwards through every kind of cell. Clock nets are not
# followed. Cells that feed only ports, macros or partitions then take the unit
# of the nearest named cell driving them.
proc spread {pending direction} {
    global units
    set found 0
    while {[llength $pending]} {
        set next {}
        foreach inst $pending {
            set label [dict get $units [$inst getName]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {$direction eq "backward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {$direction eq "backward" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
                        continue
                    }
                    set neighbour [$other getInst]
                    set master [$neighbour getMaster]
                    if {[$master isBlock] || [dict exists $units [$neighbour getName]]} {
                        continue
                    }
                    dict set units [$neighbour getName] $label
                    lappend next $neighbour
                    incr found
                }
            }
        }
        set pending $next
    }
    return $found
}
puts "unit_picture: [spread $pending backward] cells placed in a unit by their fanout"
set pending {}
foreach entry $cells {
    set inst [lindex $entry 0]
    if {[dict exists $units [$inst getName]]} {
        lappend pending $inst
    }
}
puts "unit_picture: [spread $pending forward] more by their fanin"

# Write the drawing list
set list_file [file join $out [file rootname [file tail $image]].tsv]
set stream [open $list_file w]
puts $stream "# Written by scripts/unit_picture.tcl from $odb_file, run $run"
set die [$block getDieArea]
puts $stream [format "die\t-\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
    [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
puts $stream "cut\t-\t$cut"
puts $stream "title\t-\t[$block getName] [file tail [file dirname $odb_file]]/[file tail $odb_file], run $run, drawn by scripts/unit_picture.tcl"
set drawn [dict create]
foreach entry $cells {
    lassign $entry inst kind
    set group $kind
    if {$kind eq "logic"} {
        set group [expr {[dict exists $units [$inst getName]] ? [dict get $units [$inst getName]] : "other"}]
    }
    dict incr drawn $group
    set box [$inst getBBox]
    puts $stream [format "cell\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $group [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
        [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}
foreach inst $blocks {
    set box [$inst getBBox]
    set name [string map {\\ {}} [$inst getName]]
    puts $stream [format "block\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $name [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
        [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        puts $stream [format "pin\t-\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$pin xMin] / $unit}] [expr {[$pin yMin] / $unit}] \
            [expr {[$pin xMax] / $unit}] [expr {[$pin yMax] / $unit}]]
    }
}
close $stream
set line "unit_picture: cells drawn by group:"
foreach group [lsort [dict keys $drawn]] {
    append line " $group [dict get $drawn $group],"
}
puts [string trimright $line ,]

# Draw it
puts "unit_picture: drawing $image"
puts [exec $python [file join $root scripts unit_picture.py] $list_file $image]
