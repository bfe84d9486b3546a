# tsu clock trunk

set here [file dirname [file normalize [info script]]]
source [file join $here .. common cts_pre.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set column_width [expr {[$die dx] / 4}]

# Trunk cells
# Root and tap buffers are LVT like the flops. The drop buffer drives the
# partition's core_clk pin, whose load is the whole clock net of the partition
# when its views come from the placed database.
set root_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set drop_cell BUFx24_ASAP7_75t_L

# Put a cell on the row nearest to a point, as PLACED for the legalizer
proc place_at {block inst x y} {
    set best ""
    set best_distance 0
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock_tree: no row under [$inst getName]"
    }
    set box [$best getBBox]
    set site [$best getSpacing]
    set left [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus PLACED
}

# Add a buffer between a new output net and the given input net
proc add_buffer {block cell name input_net output_name x y} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "clock_tree: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    place_at $block $inst $x $y
    return $inst
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Find the root mux and the gates
set core_net [[$block findBTerm core_clk] getNet]
set mux NULL
foreach iterm [$core_net getITerms] {
    if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
        set mux [$iterm getInst]
    }
}
if {$mux eq "NULL"} {
    error "clock_tree: core_clk drives no clock mux"
}
set root_net [[$mux findITerm Y] getNet]
set gates {}
foreach iterm [load_pins $root_net] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        if {![regexp {u_gate(\d+)} [$inst getName] -> index]} {
            error "clock_tree: gate [$inst getName] carries no number"
        }
        dict set gates $index $inst
    }
}
if {[lsort [dict keys $gates]] ne {0 1 2 3 4}} {
    error "clock_tree: expected gates 0 to 4, found [dict keys $gates]"
}

# Name each branch by its driving net
# Gates 0 to 3 clock port columns 0 to 3 and gate 4 the shared pipeline. The
# ungated branch is the root net itself, less the gates.
set branches [dict create ungated $root_net]
dict for {index gate} $gates {
    dict set branches gate$index [[$gate findITerm GCLK] getNet]
}

# Take the macros and partitions off the gated nets
# The tree builder would put them on a macro tree of their own, clocked well
# before or after the flops. The macros are hung on the register tree after
# it is built, and each partition gets a drop from its column's trunk.
set partition_pins [dict create]
dict for {branch net} $branches {
    foreach iterm [load_pins $net] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock]} {
            continue
        }
        if {[$master getName] eq "tsu_port"} {
            if {![regexp {^gate(\d)$} $branch -> index]} {
                error "clock_tree: partition on $branch"
            }
            dict set partition_pins $index $iterm
        }
        $iterm disconnect
    }
}

# Group the flops of each branch by column
# A group holds the branch's sinks in one column. Groups under the minimum size
# join the nearest group of their branch, so that no tap serves a handful of
# flops far from the others.
set minimum_group 150
set groups [dict create]
dict for {branch net} $branches {
    set members [dict create]
    foreach iterm [load_pins $net] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [pin_center $iterm] x y
        set column [expr {min(3, max(0, int($x / $column_width)))}]
        dict lappend members $column [list $iterm $x $y]
    }
    set centers [dict create]
    dict for {column sinks} $members {
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set count [llength $sinks]
        dict set centers $column [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    foreach column [dict keys $members] {
        set sinks [dict get $members $column]
        if {[llength $sinks] >= $minimum_group || [dict size $members] == 1} {
            continue
        }
        lassign [dict get $centers $column] x y
        set nearest ""
        foreach other [dict keys $members] {
            if {$other == $column || [llength [dict get $members $other]] < $minimum_group} {
                continue
            }
            lassign [dict get $centers $other] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $other
                set nearest_distance $distance
            }
        }
        if {$nearest ne ""} {
            dict lappend members $nearest {*}$sinks
            dict unset members $column
        }
    }
    dict for {column sinks} $members {
        dict set groups ${branch}_column$column $sinks
    }
}

# Place the root buffers
# The ungated branch gets a buffer beside the mux, and each gate one beside
# itself, so that every tap sits two cells below the mux.
set root_box [$mux getBBox]
set root_x [$root_box xMin]
set root_y [expr {[$root_box yMin] - round(2.7 * $unit)}]
set trunks [dict create]
dict for {branch net} $branches {
    if {$branch eq "ungated"} {
        set x $root_x
        set y $root_y
    } else {
        set box [[dict get $gates [string range $branch 4 end]] getBBox]
        set x [$box xMin]
        set y [expr {[$box yMin] - round(2.7 * $unit)}]
    }
    add_buffer $block $root_cell clock_root_buffer_$branch $net clock_trunk_$branch $x $y
    dict set trunks $branch [$block findNet clock_trunk_$branch]
}

# Place a tap buffer at the centre of each group and move its sinks to it
set tap_nets {}
dict for {group sinks} $groups {
    regexp {^(\w+)_column\d$} $group -> branch
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set count [llength $sinks]
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    add_buffer $block $tap_cell clock_tap_buffer_$group [dict get $trunks $branch] clock_tap_$group $x $y
    set tap_net [$block findNet clock_tap_$group]
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend tap_nets clock_tap_$group
    puts [format "clock_tree: tap %s with %d sinks at (%.1f, %.1f)" $group $count \
        [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
}

# Drop from each column's trunk to its partition
# The drop buffer stands just north of the partition's pin, above the halo.
# The post-tree step pads the drop to the partition's own insertion.
dict for {index pin} $partition_pins {
    lassign [pin_center $pin] x y
    set inst [add_buffer $block $drop_cell clock_drop_buffer_port$index \
        [dict get $trunks gate$index] clock_drop_port$index $x [expr {$y + round(2.5 * $unit)}]]
    $pin connect [$block findNet clock_drop_port$index]
    puts "clock_tree: drop to [[$pin getInst] getName] from gate$index"
}

# Draw a tree of three buffers from a clock net to the four partitions
# The root buffer stands midway between the two branch buffers, and each branch
# buffer midway between its two partition pins, so every path has the same
# wire length.
proc partition_tree {block cell net name y} {
    set pins {}
    foreach iterm [load_pins $net] {
        if {[[[$iterm getInst] getMaster] getName] eq "tsu_port"} {
            lassign [pin_center $iterm] x pin_y
            lappend pins [list $iterm $x $pin_y]
        }
    }
    set pins [lsort -integer -index 1 $pins]
    if {[llength $pins] != 4} {
        error "clock_tree: $name reaches [llength $pins] partitions, expected 4"
    }
    if {$y eq "above"} {
        set y [expr {[lindex $pins 0 2] + round(3.0 * [$block getDbUnitsPerMicron])}]
    }
    set west_x [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]
    set east_x [expr {([lindex $pins 2 1] + [lindex $pins 3 1]) / 2}]
    add_buffer $block $cell ${name}_root_buffer $net ${name}_trunk [expr {($west_x + $east_x) / 2}] $y
    set trunk [$block findNet ${name}_trunk]
    foreach side {west east} x [list $west_x $east_x] first {0 2} {
        add_buffer $block $cell ${name}_buffer_$side $trunk ${name}_$side $x $y
        foreach entry [lrange $pins $first [expr {$first + 1}]] {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect [$block findNet ${name}_$side]
        }
    }
    puts "clock_tree: $name tree of three buffers to [llength $pins] partitions"
}

# Build the tx_clk tree in the south channel
partition_tree $block $root_cell [[$block findBTerm tx_clk] getNet] tx_clock [expr {round(1.35 * $unit)}]

# Build the scan_clk tree just above the partitions
# In shift the partitions' rx and tx chains take scan_clk from their own pin.
# The tree builder never sees scan_clk, which shares the core_clk pin in the
# flow's constraints, so the net would otherwise cross the die unbuffered.
partition_tree $block $root_cell [[$block findBTerm scan_clk] getNet] scan_clock above

# Hand the tap nets to the tree builder
# Only the listed nets get a tree, so the trunk above the taps and the tx_clk
# tree stay as drawn.
if {![info exists ::env(CTS_ARGS)] || $::env(CTS_ARGS) eq ""} {
    error "clock_tree: CTS_ARGS must give the tree builder's settings"
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tap_nets}"
puts "clock_tree: [llength $tap_nets] taps for the tree builder"
