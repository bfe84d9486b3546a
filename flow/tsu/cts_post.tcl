# tsu clock tree balance

set here [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set_propagated_clock [get_clocks {core_clk tx_clk}]
estimate_parasitics -placement

# Insertion of a partition pin from its slow Liberty view
# The view's max_clock_tree_path on the pin is the partition's own tree. It
# is 0 while the views come from the placed partition.
proc partition_insertion {pin_name} {
    set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *tsu_port*]
    if {$view eq ""} {
        error "cts_post: no tsu_port view in SLOW_LIB_FILES"
    }
    set file [open $view]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin_name\")" $text]
    set end [string first "pin(" $text [expr {$start + 4}]]
    set pin_text [string range $text $start $end]
    if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} \
            $pin_text -> value]} {
        puts "cts_post: $pin_name has no clock tree path in $view, taken as 0"
        return 0.0
    }
    return $value
}

proc arrival {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc is_tree_buffer {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Collect the clock sinks below a net, through the tree's buffers
proc sinks_below {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# Put a buffer ahead of a cell's input pin
proc insert_ahead {block cell name iterm} {
    set inst [$iterm getInst]
    set input_net [$iterm getNet]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    [$buffer findITerm A] connect $input_net
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm Y] connect $output
    set box [$inst getBBox]
    $buffer setOrient [$inst getOrient]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Find the taps and their sinks
set taps [dict create]
foreach net [$block getNets] {
    if {[regexp {^clock_tap_(\w+)$} [$net getName] -> group]} {
        dict set taps $group $net
    }
}

# Hang each macro on its column's register tree
# A buffer of its own drives both clock pins, fed from the input of the
# nearest leaf buffer of the port's gate, so that the macro is clocked with
# the flops around it.
set macro_cell BUFx8_ASAP7_75t_L
set macro_buffers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    if {![regexp {(\d+)} [$inst getName] -> port] || ![regexp {u_ram_(low|high)$} [$inst getName] -> half]} {
        error "cts_post: unexpected macro [$inst getName]"
    }
    set read_pin [$inst findITerm rclk]
    set write_pin [$inst findITerm wclk]
    set box [$read_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    dict for {group net} $taps {
        if {![string match gate${port}_* $group]} {
            continue
        }
        foreach sink [sinks_below $net] {
            if {[[[$sink getInst] getMaster] isBlock]} {
                continue
            }
            set leaf [[[$sink getNet] getFirstOutput] getInst]
            set leaf_box [$leaf getBBox]
            set distance [expr {abs([$leaf_box xMin] - $pin_x) + abs([$leaf_box yMin] - $pin_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $leaf
                set nearest_distance $distance
                set nearest_tap $net
            }
        }
    }
    set leaf_input [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_cell] clock_macro_buffer_port${port}_$half]
    set output [odb::dbNet_create $block clock_macro_port${port}_$half]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $leaf_input
    [$buffer findITerm Y] connect $output
    $read_pin connect $output
    $write_pin connect $output
    set macro_box [$inst getBBox]
    set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -round(2.0 * $unit) : round(0.5 * $unit)}]
    $buffer setLocation [expr {$pin_x + $side}] $pin_y
    $buffer setPlacementStatus PLACED
    dict set macro_buffers $buffer [list $read_pin [sinks_below [[$nearest findITerm Y] getNet]] $leaf_input $nearest_tap $inst]
    puts "cts_post: [$inst getName] hung beside [$nearest getName]"
}

# Size each macro buffer to the flops of its leaf
# The two clock pins load the buffer with 50 fF, so it is sized until the
# macro is clocked nearest to the flops beside it.
set macro_error [dict create]
foreach cell {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
    set master [[ord::get_db] findMaster $cell]
    dict for {buffer entry} $macro_buffers {
        $buffer swapMaster $master
    }
    estimate_parasitics -placement
    dict for {buffer entry} $macro_buffers {
        lassign $entry read_pin flops
        set error [expr {abs([arrival $read_pin] - [mean_arrival $flops])}]
        if {![dict exists $macro_error $buffer] || $error < [lindex [dict get $macro_error $buffer] 0]} {
            dict set macro_error $buffer [list $error $master]
        }
    }
}
dict for {buffer best} $macro_error {
    lassign $best error master
    $buffer swapMaster $master
    puts [format "cts_post: %s is %s, %.1f ps from its flops" [$buffer getName] [$master getName] $error]
}
estimate_parasitics -placement

# Balance the taps and the partition drops
# Every tap and drop is padded with buffers ahead of its first cell until its
# sinks arrive with the latest tap. A partition's sinks arrive at its pin plus
# its own insertion. The first round pads by one buffer to measure the delay
# of a pad, and the second adds what is left.
set pad_cell BUFx4f_ASAP7_75t_L
set core_insertion [partition_insertion core_clk]
puts "cts_post: partition core_clk insertion from its view [format %.1f $core_insertion] ps"
set items [dict create]
dict for {group net} $taps {
    dict set items $group [list [sinks_below $net] 0.0 clock_tap_buffer_$group]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsu_port" && [regexp {(\d+)} [$inst getName] -> port]} {
        dict set items partition$port [list [list [$inst findITerm core_clk]] $core_insertion clock_drop_buffer_port$port]
    }
}

proc item_means {items} {
    set means [dict create]
    dict for {name item} $items {
        lassign $item sinks offset
        dict set means $name [expr {[mean_arrival $sinks] + $offset}]
    }
    return $means
}

# The top is padded no further than keeps its latest sink within the
# insertion limit. A drop that arrives later than that is left as it is.
set insertion_limit 595.0
set pad_delay 20.0
set means [item_means $items]
set spread 0.0
set latest_tap 0.0
dict for {name mean} $means {
    puts [format "cts_post: %s arrives at %.1f ps before padding" $name $mean]
    if {[string match partition* $name]} {
        continue
    }
    foreach iterm [lindex [dict get $items $name] 0] {
        set spread [expr {max($spread, [arrival $iterm] - $mean)}]
    }
    set latest_tap [expr {max($latest_tap, $mean)}]
}
set target [expr {max($latest_tap, min([tcl::mathfunc::max {*}[dict values $means]], $insertion_limit - $spread))}]
puts "cts_post: balancing to [format %.1f $target] ps"
for {set round 1} {$round <= 3} {incr round} {
    set padded {}
    dict for {name mean} $means {
        set count [expr {max(0, round(($target - $mean) / $pad_delay))}]
        if {$round == 1} {
            set count [expr {min($count, 1)}]
        }
        set first_cell [$block findInst [lindex [dict get $items $name] 2]]
        for {set index 0} {$index < $count} {incr index} {
            insert_ahead $block $pad_cell clock_pad_${name}_${round}_$index [$first_cell findITerm A]
        }
        if {$count > 0} {
            lappend padded $name $count
        }
    }
    if {![llength $padded]} {
        break
    }
    estimate_parasitics -placement
    set new_means [item_means $items]
    if {$round == 1} {
        set shift 0.0
        foreach {name count} $padded {
            set shift [expr {$shift + [dict get $new_means $name] - [dict get $means $name]}]
        }
        set pad_delay [expr {$shift / ([llength $padded] / 2)}]
    }
    set means $new_means
    puts "cts_post: round $round padded [expr {[llength $padded] / 2}] taps and drops, pad delay [format %.1f $pad_delay] ps"
}

# Balance the scan_clk drops to the taps
# In shift the partitions' rx and tx chains take scan_clk from their own pin,
# through the three buffers of the scan_clk tree, while every other register
# takes it through the root mux and the taps. Unpadded, those chains arrived
# about 100 ps (SS) before the taps (r35), which put the whole chip's mean
# scan_clk arrival, the reference of the shift port budgets, that far ahead
# of column 0's leaves. The tree is padded at its root until the chains
# arrive with the taps. A clock of its own on the scan_clk port measures it,
# since the flow's constraints are read again only after this step.
set scan_insertion [partition_insertion scan_clk]
set scan_root [$block findInst scan_clock_root_buffer]
if {$scan_root eq "NULL"} {
    error "cts_post: no scan_clk tree root (scan_clock_root_buffer)"
}
set scan_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsu_port"} {
        lappend scan_pins [$inst findITerm scan_clk]
    }
}
create_clock -name scan_balance -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_balance]
estimate_parasitics -placement
set scan_mean [expr {[mean_arrival $scan_pins] + $scan_insertion}]
puts [format "cts_post: partition scan chains arrive at %.1f ps (insertion %.1f ps), taps at %.1f ps" \
    $scan_mean $scan_insertion $target]
set count [expr {max(0, round(($target - $scan_mean) / $pad_delay))}]
for {set index 0} {$index < $count} {incr index} {
    insert_ahead $block $pad_cell clock_pad_scan_$index [$scan_root findITerm A]
}
estimate_parasitics -placement
puts [format "cts_post: %d pads on the scan_clk tree, partition scan chains now at %.1f ps" \
    $count [expr {[mean_arrival $scan_pins] + $scan_insertion}]]
delete_clock [get_clocks scan_balance]

# Find a register's clock pin
proc clock_iterm {inst} {
    foreach name {CLK core_clk rclk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Trace a net's cone through logic to the registers at its end
proc cone_registers {net forward} {
    set registers {}
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {$forward != ([$iterm getIoType] eq "INPUT")} {
                continue
            }
            set inst [$iterm getInst]
            if {[clock_iterm $inst] ne "NULL"} {
                lappend registers $inst
                continue
            }
            foreach other [$inst getITerms] {
                set type [$other getIoType]
                if {[$other getNet] ne "NULL" && ($forward ? $type eq "OUTPUT" : $type eq "INPUT")
                        && ![$other isSpecial] && [[$other getNet] getSigType] eq "SIGNAL"} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    return $registers
}
# Clock each macro with the registers that write it
# A macro input holds 50 ps after the macro's clock. Hung beside the flops of
# its own column, a macro was clocked up to 30 ps after the input registers
# that launch its write data, so hold repair delayed those registers' outputs
# ahead of logic that they share with setup paths (rel1.0: hold17922, 82 ps on
# the worst path at SS). Each macro buffer is now fed from the level of its
# column's tree, and given the size, that clock the macro nearest to the mean
# arrival of its launching registers.
proc tree_levels {net tap_net} {
    set levels [list $net]
    while {[$net getName] ne [$tap_net getName]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend levels $net
    }
    return $levels
}
set macro_targets [dict create]
set macro_levels [dict create]
dict for {buffer entry} $macro_buffers {
    lassign $entry read_pin flops leaf_input tap_net macro
    set launch [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach register [cone_registers $net 0] {
            dict set launch [$register getName] [clock_iterm $register]
        }
    }
    if {![dict size $launch]} {
        error "cts_post: no register launches into [$macro getName]"
    }
    dict set macro_targets $buffer [mean_arrival [dict values $launch]]
    dict set macro_levels $buffer [tree_levels $leaf_input $tap_net]
    puts [format "cts_post: %s written by %d registers at %.1f ps, %d tree levels to feed from" [$macro getName] \
        [dict size $launch] [dict get $macro_targets $buffer] [llength [dict get $macro_levels $buffer]]]
}
set macro_choice [dict create]
set deepest [tcl::mathfunc::max {*}[lmap levels [dict values $macro_levels] {llength $levels}]]
for {set level 0} {$level < $deepest} {incr level} {
    foreach cell {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
        set master [[ord::get_db] findMaster $cell]
        set tried {}
        dict for {buffer levels} $macro_levels {
            if {$level >= [llength $levels]} {
                continue
            }
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [lindex $levels $level]
            $buffer swapMaster $master
            lappend tried $buffer
        }
        estimate_parasitics -placement
        foreach buffer $tried {
            set read_pin [lindex [dict get $macro_buffers $buffer] 0]
            set error [expr {abs([arrival $read_pin] - [dict get $macro_targets $buffer])}]
            if {![dict exists $macro_choice $buffer] || $error < [lindex [dict get $macro_choice $buffer] 0]} {
                dict set macro_choice $buffer [list $error $level $master]
            }
        }
    }
}
dict for {buffer choice} $macro_choice {
    lassign $choice error level master
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex [dict get $macro_levels $buffer] $level]
    $buffer swapMaster $master
    puts [format "cts_post: %s fed %d levels above its leaf as %s, %.1f ps from its launching registers" \
        [$buffer getName] $level [$master getName] $error]
}
estimate_parasitics -placement

# Report insertion and skew by region
proc report_region {name arrivals} {
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach value $arrivals {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    puts [format "cts_post: REPORT %-18s sinks %5d insertion min %6.1f mean %6.1f max %6.1f skew %6.1f ps" \
        $name [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
proc arrivals_of {iterms offset} {
    set values {}
    foreach iterm $iterms {
        lappend values [expr {[arrival $iterm] + $offset}]
    }
    return $values
}
set top_all {}
foreach region {gate0 gate1 gate2 gate3 gate4 ungated} {
    set values {}
    dict for {group net} $taps {
        if {[string match ${region}_* $group]} {
            lappend values {*}[arrivals_of [sinks_below $net] 0.0]
        }
    }
    lappend top_all {*}$values
    if {[regexp {gate([0-3])} $region -> port]} {
        report_region "port$port top" $values
        set partition [lindex [dict get $items partition$port] 0]
        set inside [arrivals_of $partition $core_insertion]
        report_region "port$port partition" $inside
        report_region "port$port with both" [concat $values $inside]
    } elseif {$region eq "gate4"} {
        report_region "shared pipeline" $values
    } else {
        report_region "ungated top" $values
    }
}
report_region "top" $top_all
dict for {group net} $taps {
    report_region $group [arrivals_of [sinks_below $net] 0.0]
}

# Report the north port registers against their mean
set port_registers [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(eg\d_(data|ctrl|ts|valid)|tod_sync)} $name]} {
        set forward 1
    } elseif {[regexp {^(eg\d_ready|its\d_)} $name]} {
        set forward 0
    } else {
        continue
    }
    foreach inst [cone_registers [$bterm getNet] $forward] {
        dict set port_registers [$inst getName] [clock_iterm $inst]
    }
}
set values {}
dict for {name iterm} $port_registers {
    set offset [expr {[[[$iterm getInst] getMaster] getName] eq "tsu_port" ? $core_insertion : 0.0}]
    lappend values [expr {[arrival $iterm] + $offset}]
}
report_region "north port registers" $values
set sum 0.0
foreach value $values {
    set sum [expr {$sum + $value}]
}
set mean [expr {$sum / [llength $values]}]
set deviation 0.0
foreach value $values {
    set deviation [expr {max($deviation, abs($value - $mean))}]
}
puts [format "cts_post: REPORT north port registers within %.1f ps of their mean" $deviation]

# Report the tx_clk tree
set tx_insertion [partition_insertion tx_clk]
set values {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsu_port"} {
        lappend values [expr {[arrival [$inst findITerm tx_clk]] + $tx_insertion}]
    }
}
report_region "tx_clk partitions" $values

# Restitch each scan chain by clock leaf
# The chains were stitched by location before the tree existed, so each
# neighbour on a chain was often on another leaf or branch, up to 50 ps
# apart, and hold repair gave about 2,600 scan inputs a delay cell (rel1.0).
# The interior of every chain is ordered again leaf by leaf. Leaves follow
# each other by distance, with a penalty for a leaf clocked later than the
# one before it, and the flops of a leaf by distance. The first and last
# flop of each chain stay, so the ports, the chain list and the scan-out
# gates are unchanged, and the last flop's leaf is visited last.
proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Find the flop whose scan input a flop drives, through repair buffers
proc next_on_chain {flop} {
    set pending [list [[$flop findITerm QN] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                dict set ::chain_buffers $inst 1
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}
proc nearest {items x y {arrival ""}} {
    set best ""
    set best_cost 0
    foreach item $items {
        lassign $item name item_x item_y item_arrival
        set cost [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$arrival ne ""} {
            set cost [expr {$cost + 2000 * max(0.0, $item_arrival - $arrival - 5.0)}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $item
            set best_cost $cost
        }
    }
    return $best
}
set ::chain_buffers [dict create]
set chain_file [open $::env(RESULTS_DIR)/3_scan_chains.txt]
set chain_rows [split [string trim [read $chain_file]] "\n"]
close $chain_file
proc chain_length {flops} {
    set total 0
    lassign [center_of [lindex $flops 0]] x y
    foreach flop [lrange $flops 1 end] {
        lassign [center_of $flop] next_x next_y
        set total [expr {$total + abs($next_x - $x) + abs($next_y - $y)}]
        set x $next_x
        set y $next_y
    }
    return $total
}
set moved_pins 0
set length_before 0
set length_after 0
foreach row $chain_rows {
    lassign [split $row "\t"] index domain length first_name last_name
    set first [$block findInst $first_name]
    set last [$block findInst $last_name]
    if {$first eq "NULL" || $last eq "NULL"} {
        error "cts_post: chain $index ends are not in the design"
    }
    set order [list $first]
    set flop $first
    while {$flop ne $last} {
        set flop [next_on_chain $flop]
        if {$flop eq "NULL" || [llength $order] > $length} {
            error "cts_post: chain $index breaks after [llength $order] flops"
        }
        lappend order $flop
    }
    if {[llength $order] != $length} {
        error "cts_post: chain $index holds [llength $order] flops, the list says $length"
    }

    # Group the interior by leaf
    set leaves [dict create]
    foreach flop [lrange $order 1 end-1] {
        set clock [[$flop findITerm CLK] getNet]
        dict lappend leaves [$clock getName] $flop
    }
    set leaf_items {}
    dict for {leaf flops} $leaves {
        set sum_x 0
        set sum_y 0
        foreach flop $flops {
            lassign [center_of $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $flops]
        set leaf_arrival [arrival [[lindex $flops 0] findITerm CLK]]
        lappend leaf_items [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf_arrival]
    }

    # Order the leaves, then the flops of each
    lassign [center_of $first] x y
    set arrival [arrival [$first findITerm CLK]]
    set new_order [list $first]
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set final_item [lsearch -inline -index 0 -exact $leaf_items $last_leaf]
    set leaf_items [lsearch -all -inline -not -index 0 -exact $leaf_items $last_leaf]
    while {[llength $leaf_items] || $final_item ne ""} {
        if {[llength $leaf_items]} {
            set leaf [nearest $leaf_items $x $y $arrival]
            set leaf_items [lsearch -all -inline -not -exact $leaf_items $leaf]
        } else {
            set leaf $final_item
            set final_item ""
        }
        set arrival [lindex $leaf 3]
        set flop_items {}
        foreach flop [dict get $leaves [lindex $leaf 0]] {
            lappend flop_items [list $flop {*}[center_of $flop]]
        }
        while {[llength $flop_items]} {
            set item [nearest $flop_items $x $y]
            set flop_items [lsearch -all -inline -not -exact $flop_items $item]
            lassign $item flop x y
            lappend new_order $flop
        }
    }
    lappend new_order $last
    set length_before [expr {$length_before + [chain_length $order]}]
    set length_after [expr {$length_after + [chain_length $new_order]}]

    # Reconnect the scan inputs
    for {set position 1} {$position < [llength $new_order]} {incr position} {
        set flop [lindex $new_order $position]
        set source [[[lindex $new_order [expr {$position - 1}]] findITerm QN] getNet]
        set si [$flop findITerm SI]
        if {[$si getNet] ne $source} {
            $si disconnect
            $si connect $source
            incr moved_pins
        }
    }
}

# Remove the chain's repair buffers that no longer drive anything
set removed_buffers 0
foreach inst [lreverse [dict keys $::chain_buffers]] {
    set output [[$inst findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr loads
        }
    }
    if {$loads == 0 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed_buffers
    }
}
puts "cts_post: restitched [llength $chain_rows] scan chains by clock leaf, $moved_pins scan inputs moved, $removed_buffers idle buffers removed"
puts [format "cts_post: scan chains %.0f um long between flops, %.0f um before" \
    [expr {$length_after / double($unit)}] [expr {$length_before / double($unit)}]]
estimate_parasitics -placement

# Keep hold delay behind the fanout of each input
# Hold repair puts delay where the violating register's path begins, which
# for an input is the pin's net ahead of its port buffer, so every other
# load of the pin waits for it too (r16: 135 ps on eg0_data[9], which the
# frame tracking's setup path shares with the input register). Each input
# pin's net is kept as it is, and so is its port buffer's output where that
# splits to two to four loads, so the delay goes on the branch of the register
# that needs it. Wider fanouts (resets, scan_en, valid) stay free, because
# repair_design must be able to buffer them in every later stage. A chain of
# single buffers from the pin to the split is kept too.
# The common step calls this once the port buffers stand at their pins and
# the wires behind them are buffered.
proc ::tsu_before_repair {} {
    set block [ord::get_db_block]
    set kept 0
    foreach port [all_inputs -no_clocks] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set_dont_touch [get_nets [$net getName]]
        incr kept
        # Walk the chain of single buffers from the pin to the net where it
        # splits, since repair_design may have buffered the wire behind the
        # port buffer
        set pin_net $net
        while {$net ne "NULL"} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                if {$net ne $pin_net} {
                    set_dont_touch [get_nets [$net getName]]
                    incr kept
                }
                set net [[[lindex $loads 0] getInst] findITerm Y]
                set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
                continue
            }
            if {$net ne $pin_net && [llength $loads] >= 2 && [llength $loads] <= 4} {
                set_dont_touch [get_nets [$net getName]]
                incr kept
            }
            break
        }
    }
    puts "cts_post: hold repair kept off $kept input pin nets and port buffer outputs"
}

# Repair timing on the built tree
source [file join $here .. common cts_post.tcl]
