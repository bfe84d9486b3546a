# tsu clock tap trim at global route
#
# The tree step balances the core_clk taps and partition drops on placement
# estimates. Routed, the taps at the die's east and west ends came out early:
# in r26 at SS the mean arrival under gate0's column-0 tap was 379.8 ps and
# under the ungated column-0 tap 412.8 ps, and the 60 paths between them were
# the only setup misses at the top (-7.2 ps). The trim measures every tap and
# drop again on global-route parasitics, and adds or removes pad buffers ahead
# of each so that its mean arrival comes within half a pad of the median of
# all of them. It runs once, before the first repair at global route, so that
# setup and hold repair see the trimmed tree.
#
# ::tsu_trim_taps is called with global-route parasitics estimated. The pads
# are added and removed with the resizer's own commands (insert_buffer,
# remove_buffers), which route the changed nets incrementally: the same edits
# made on the database directly left the parasitics estimator with nets that
# it counted as invalid, and the flow's repair_design then stopped with
# EST-0104 (inconsistent parasitics state).

namespace eval ::tsu_trim {
    variable pad_cell BUFx4f_ASAP7_75t_L
}

# Insertion of the partition's core_clk pin, from its slow Liberty view
proc ::tsu_trim::partition_insertion {} {
    set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *tsu_port*]
    if {$view eq ""} {
        error "tap_trim: no tsu_port view in SLOW_LIB_FILES"
    }
    set stream [open $view]
    set text [read $stream]
    close $stream
    set start [string first {pin("core_clk")} $text]
    set end [string first "pin(" $text [expr {$start + 4}]]
    if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} \
            [string range $text $start $end] -> value]} {
        error "tap_trim: no clock tree path on core_clk in $view"
    }
    return $value
}

proc ::tsu_trim::arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# The clock pins below a net, through the tree's buffers
proc ::tsu_trim::sinks_below {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Each item: its name, its first cell (the tap or drop buffer), its sinks and
# the insertion that its sinks add
proc ::tsu_trim::items {block} {
    set items {}
    set insertion [partition_insertion]
    foreach net [$block getNets] {
        if {[regexp {^clock_tap_(\w+)$} [$net getName] -> group]} {
            lappend items [list $group [$block findInst clock_tap_buffer_$group] [sinks_below $net] 0.0]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "tsu_port" && [regexp {(\d+)} [$inst getName] -> port]} {
            set drop [$block findInst clock_drop_buffer_port$port]
            lappend items [list partition$port $drop [list [$inst findITerm core_clk]] $insertion]
        }
    }
    foreach item $items {
        if {[lindex $item 1] eq "NULL" || ![llength [lindex $item 2]]} {
            error "tap_trim: [lindex $item 0] has no first cell or no sinks"
        }
    }
    return $items
}

proc ::tsu_trim::mean {item} {
    lassign $item name first sinks offset
    set sum 0.0
    foreach iterm $sinks {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    return [expr {$sum / [llength $sinks] + $offset}]
}

# The pads ahead of a first cell, nearest first
proc ::tsu_trim::pads_ahead {first} {
    set pads {}
    set inst $first
    while 1 {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} {
            return $pads
        }
        set inst [$driver getInst]
        lappend pads $inst
    }
}

proc ::tsu_trim::add_pad {block first name} {
    variable pad_cell
    set box [$first getBBox]
    set unit [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$first getName]/A] \
        -location [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]] \
        -buffer_name $name -net_name ${name}_net
    set pad [[$first findITerm A] getNet]
    $pad setSigType CLOCK
}

# Take out a pad: its loads move to its input net
proc ::tsu_trim::remove_pad {pad} {
    remove_buffers [get_cells [$pad getName]]
}

proc ::tsu_trim::median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count % 2} {
        return [lindex $values [expr {$count / 2}]]
    }
    return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# The delay of a pad, from the pads that the tree step put ahead of the taps
proc ::tsu_trim::pad_delay {block} {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match clock_pad_* [$inst getName]]} {
            continue
        }
        set sum [expr {$sum + [arrival [$inst findITerm Y]] - [arrival [$inst findITerm A]]}]
        incr count
    }
    if {$count == 0} {
        error "tap_trim: the tree step left no pads to measure"
    }
    return [expr {$sum / $count}]
}

proc ::tsu_trim::report {label items} {
    set means {}
    foreach item $items {
        set value [mean $item]
        lappend means $value
        puts [format "tap_trim: %-6s %-16s mean arrival %6.1f ps, %d pads" $label [lindex $item 0] $value \
            [llength [pads_ahead [lindex $item 1]]]]
    }
    set sorted [lsort -real $means]
    puts [format "tap_trim: %-6s spread of the means %.1f ps (%.1f to %.1f)" $label \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}] [lindex $sorted 0] [lindex $sorted end]]
    return $means
}

proc ::tsu_trim::run {} {
    set block [ord::get_db_block]
    set items [items $block]
    set means [report before $items]
    set target [median $means]
    set pad [pad_delay $block]
    puts [format "tap_trim: target %.1f ps, a pad %.1f ps at the slow corner" $target $pad]

    # Initialize the detailed placer, which insert_buffer legalizes with
    global_route -start_incremental -allow_congestion
    detailed_placement
    global_route -end_incremental -allow_congestion
    set added 0
    set removed 0
    foreach item $items value $means {
        lassign $item name first
        set count [expr {round(($target - $value) / $pad)}]
        if {$count > 0} {
            for {set index 0} {$index < $count} {incr index} {
                add_pad $block $first clock_pad_${name}_trim_$index
                incr added
            }
        } elseif {$count < 0} {
            set pads [pads_ahead $first]
            foreach inst [lrange $pads 0 [expr {min(-$count, [llength $pads]) - 1}]] {
                remove_pad $inst
                incr removed
            }
        }
        if {$count != 0} {
            puts [format "tap_trim: %s %+d pads" $name $count]
        }
    }
    global_route -start_incremental -allow_congestion
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    report after $items
    puts "tap_trim: $added pads added, $removed removed"
}

proc ::tsu_trim_taps {} {
    ::tsu_trim::run
}
