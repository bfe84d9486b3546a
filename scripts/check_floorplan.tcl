# Floorplan and scan check

# Holds a placed level and its flow settings to the floorplan and scan
# targets. Run in openroad with TSU_LEVEL (tsu_port or tsu), TSU_ODB and
# TSU_SETTINGS (the level's config.mk). Exits with 1 on any failure.
set level $::env(TSU_LEVEL)
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "CHECK $name PASS $detail"
    } else {
        puts "CHECK $name FAIL $detail"
        incr failures
    }
}

# Read the settings, following the stage files that config.mk includes
proc read_settings {path root} {
    set settings {}
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
            dict set settings $name [string trim $value]
        } elseif {[regexp {^include\s+\$\(TSU_ROOT\)/(\S+)$} $line -> included]} {
            set included_path [file join $root $included]
            if {![file exists $included_path]} {
                error "check_floorplan: $path includes $included_path, which does not exist"
            }
            set settings [dict merge $settings [read_settings $included_path $root]]
        }
    }
    close $stream
    return $settings
}
set settings [read_settings $::env(TSU_SETTINGS) [pwd]]
puts "check_floorplan: $level, [file tail $::env(TSU_ODB)], settings from $::env(TSU_SETTINGS)"

read_db $::env(TSU_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Number the partitions and macros by the first index in their names
set partitions {}
set memories {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name in {tsu_port fakeregfile_128x64}} {
        regexp {(\d+)} [$inst getName] -> port
        if {$master_name eq "tsu_port"} {
            dict set partitions $port $inst
        } else {
            lappend memories [list $port $inst]
        }
    }
}

# Level targets
if {$level eq "tsu_port"} {
    set top_layer M6
    set chain_count 10
    set placed_target 58.5
} else {
    set top_layer M7
    set chain_count 42
    set placed_target ""
}
set chain_limit 400
set slvt_limit 32.0
set channel_limit 10.0

# Routing layers in the settings
set layer_ok [expr {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq $top_layer}]
verdict settings/max_routing_layer $layer_ok "[expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : {unset}}], target $top_layer"
set layer_ok [expr {[dict exists $settings MIN_ROUTING_LAYER] && [dict get $settings MIN_ROUTING_LAYER] eq "M2"}]
verdict settings/min_routing_layer $layer_ok "target M2"

# Routing layers in the layout
# Signal pins stay at or below the top signal layer. In the partition the
# supply pins are the M6 straps; in the top M8 and M9 carry supply only.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
                incr high_pins
            }
        }
    }
}
verdict layers/signal_pins [expr {$high_pins == 0}] "$high_pins signal pin shapes above $top_layer"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                dict set supply_layers [$layer getName] 1
            }
        }
    }
}
set supply_top [lindex [lsort -dictionary [dict keys $supply_layers]] end]
if {$level eq "tsu_port"} {
    set supply_ok [expr {$supply_top eq "M6"}]
} else {
    set supply_ok [expr {$supply_top eq "M9"}]
}
verdict layers/supply $supply_ok "supply wires on [lsort -dictionary [dict keys $supply_layers]]"
set signal_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr signal_wires
            }
        }
    }
}
verdict layers/signal_wires [expr {$signal_wires == 0}] "$signal_wires special signal wires above $top_layer"

# Utilization of the standard cells
set cell_area 0.0
set blocked_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($unit * $unit)}]
    if {[$master isBlock]} {
        set blocked_area [expr {$blocked_area + $area}]
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core_area [expr {[$core dx] * [$core dy] / ($unit * $unit)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $blocked_area)}]
if {$placed_target ne ""} {
    set utilization_ok [expr {abs($utilization - $placed_target) <= 2.5}]
    verdict utilization $utilization_ok [format "%.1f%% placed, target %.1f%% +/- 2.5 (62%% routed)" $utilization $placed_target]
} else {
    puts [format "check_floorplan: utilization %.1f%% of the core outside partitions and macros" $utilization]
}
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict slvt [expr {$slvt_share <= $slvt_limit}] [format "%.1f%% of %d cells, limit %.0f%%" $slvt_share $cells $slvt_limit]

# Pin sides
proc pin_edge {bterm die} {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return none
    }
    set box [[lindex $pins 0] getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc pin_x {bterm unit} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
}

set misplaced {}
set width [expr {[$die dx] / $unit}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge [pin_edge $bterm $die]
    set x [pin_x $bterm $unit]
    if {$level eq "tsu_port"} {
        if {[regexp {^(rx_(data|ctrl|valid|lane_|am_)|rx_clk$|rx_rst_n$|tx_data|tx_ctrl|tx_clk$|tx_rst_n$)} $name]} {
            set wanted south
        } else {
            set wanted north
        }
        set ok [expr {$edge eq $wanted}]
    } else {
        set column [expr {$width / 4}]
        if {[regexp {^(eg|its)(\d)_} $name -> - port]} {
            set ok [expr {$edge eq "north" && $x >= $port * $column && $x <= ($port + 1) * $column}]
        } elseif {[regexp {^(rx|tx)(\d)_} $name -> - port] || [regexp {^rx_(clk|rst_n)(\d)$} $name -> - port]} {
            set box [[dict get $partitions $port] getBBox]
            set ok [expr {$edge eq "south" && $x >= [$box xMin] / $unit && $x <= [$box xMax] / $unit}]
        } elseif {$name in {core_clk scan_clk tod_sync}} {
            set ok [expr {$edge eq "north" && abs($x - $width / 2) <= 2.0}]
        } elseif {$name in {tx_clk tx_rst_n}} {
            set ok [expr {$edge eq "south" && abs($x - $width / 2) <= 1.0}]
        } else {
            set ok [expr {$edge eq "north"}]
        }
    }
    if {!$ok} {
        lappend misplaced "$name ($edge)"
    }
}
verdict pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge or column [lrange $misplaced 0 9]"

# Partitions, macros, orientations and halos
if {$level eq "tsu"} {
    set column [expr {$width / 4}]
    set problems {}
    set partition_boxes {}
    foreach port {0 1 2 3} {
        set inst [dict get $partitions $port]
        set box [$inst getBBox]
        lappend partition_boxes $box
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        if {abs($centre - ($port + 0.5) * $column) > 0.5 || [$inst getOrient] ne "R0" || ![$inst isFixed]} {
            lappend problems "[$inst getName] at [expr {[$box xMin] / $unit}] [$inst getOrient]"
        }
        if {abs([$box yMin] / $unit - [dict get $settings TSU_SOUTH_CHANNEL]) > 0.01} {
            lappend problems "[$inst getName] not on the south channel"
        }
    }
    for {set port 1} {$port < 4} {incr port} {
        set channel [expr {([[lindex $partition_boxes $port] xMin] - [[lindex $partition_boxes [expr {$port - 1}]] xMax]) / $unit}]
        if {$channel > $channel_limit} {
            lappend problems "channel $port is $channel um"
        }
    }
    verdict partitions [expr {[llength $problems] == 0}] "[llength $problems] problems [lrange $problems 0 5]"

    set problems {}
    set halo [dict get $settings MACRO_ROWS_HALO_X]
    set macros {}
    foreach entry $memories {
        lassign $entry port inst
        lappend macros $inst
        regexp {u_ram_(low|high)$} [$inst getName] -> half
        set partner_name [regsub {(low|high)$} [$inst getName] [expr {$half eq "low" ? "high" : "low"}]]
        set partner [$block findInst $partner_name]
        set box [$inst getBBox]
        set partner_box [$partner getBBox]
        # The pins are on the west edge in R0 and on the east edge in MY
        set pins_east [expr {[$inst getOrient] eq "MY"}]
        set partner_east [expr {[$partner_box xMin] > [$box xMin]}]
        if {[$inst getOrient] ni {R0 MY} || $pins_east != $partner_east} {
            lappend problems "[$inst getName] [$inst getOrient] does not face its partner"
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        if {$centre < $port * $column || $centre > ($port + 1) * $column} {
            lappend problems "[$inst getName] outside column $port"
        }
        if {[$box yMin] < [[lindex $partition_boxes 0] yMax]} {
            lappend problems "[$inst getName] below the north band"
        }
    }
    verdict macros [expr {[llength $macros] == 8 && [llength $problems] == 0}] "[llength $macros] macros, [llength $problems] problems [lrange $problems 0 5]"

    set intruders 0
    set margin [expr {round(($halo - 0.01) * $unit)}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach macro $macros {
            set macro_box [$macro getBBox]
            if {[$box xMin] < [$macro_box xMax] + $margin && [$macro_box xMin] - $margin < [$box xMax] &&
                [$box yMin] < [$macro_box yMax] + $margin && [$macro_box yMin] - $margin < [$box yMax]} {
                incr intruders
            }
        }
        foreach partition_box $partition_boxes {
            if {[$box xMin] < [$partition_box xMax] + $margin && [$partition_box xMin] - $margin < [$box xMax] &&
                [$box yMin] < [$partition_box yMax] + $margin && [$partition_box yMin] - $margin < [$box yMax]} {
                incr intruders
            }
        }
    }
    verdict halos [expr {$intruders == 0}] "$intruders cells inside a $halo um halo of a macro or partition"
}

# Scan chains
proc clock_source {iterm} {
    global clock_sources
    set first [$iterm getNet]
    if {$first ne "NULL" && [info exists clock_sources($first)]} {
        return $clock_sources($first)
    }
    set source [trace_clock $iterm]
    if {$first ne "NULL"} {
        set clock_sources($first) $source
    }
    return $source
}

proc trace_clock {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return unconnected
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return undriven
        }
        set inst [$driver getInst]
        switch -regexp -- [[$inst getMaster] getName] {
            {^ICG}               { set iterm [$inst findITerm CLK] }
            {^AO22}              { set iterm [$inst findITerm A1] }
            {^(BUF|INV|CKINV|HB)} { set iterm [$inst findITerm A] }
            default              { return logic }
        }
    }
    return deep
}

# Follow an input pin back through repair buffers to a port
proc buffered_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set iterm [[$driver getInst] findITerm A]
    }
    return ""
}

# Follow a net through repair buffers to the scan data pins it reaches
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master_name] && $pin eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
            lappend loads [list gate $inst]
        } elseif {[regexp {^(BUF|HB)} $master_name]} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $loads
}

set chains {}
set on_chains {}
set problems {}
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "scan_in\[$index\] is not connected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set ended 0
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend problems "chain $index forks or breaks after $length flops"
            break
        }
        lassign [lindex $loads 0] kind inst
        if {$kind eq "gate"} {
            set out [[$inst findITerm Y] getNet]
            set test_mode [buffered_port [$inst findITerm B]]
            if {[llength [$out getBTerms]] != 1 || [[lindex [$out getBTerms] 0] getName] ne "scan_out\[$index\]"} {
                lappend problems "chain $index does not end on scan_out\[$index\]"
            }
            if {$test_mode ne "test_mode"} {
                lappend problems "chain $index output is not gated by test_mode"
            }
            set ended 1
            break
        }
        incr length
        dict set domains [clock_source [$inst findITerm CLK]] 1
        dict set on_chains [$inst getName] 1
        set net [[$inst findITerm QN] getNet]
        if {$length > 100000} {
            lappend problems "chain $index loops"
            break
        }
    }
    if {$ended} {
        lappend chains [list $index $length [dict keys $domains]]
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $on_chains [$inst getName]]} {
            lappend problems "[$inst getName] is on no chain"
        }
    }
}
# Each chain must hold the domain that the plan names for it
set planned {}
foreach entry [dict get $settings TSU_SCAN_PLAN] {
    lassign [split $entry :] domain count
    lappend planned {*}[lrepeat $count $domain]
}
set lengths {}
foreach chain $chains {
    lassign $chain index length domains
    lappend lengths $length
    if {[llength $domains] != 1} {
        lappend problems "chain $index mixes $domains"
    } elseif {$domains ne [lindex $planned $index]} {
        lappend problems "chain $index is on $domains, the plan says [lindex $planned $index]"
    }
    dict lappend by_domain [lindex $domains 0] $length
    puts "check_floorplan: chain $index, $domains, $length flops"
}
verdict scan/count [expr {[llength $chains] == $chain_count}] "[llength $chains] chains, target $chain_count"
verdict scan/connection [expr {[llength $problems] == 0}] "[llength $problems] problems [lrange $problems 0 5]"
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
verdict scan/length [expr {$longest <= $chain_limit}] "longest $longest flops, limit $chain_limit, $scan_flops scan flops"
set unbalanced {}
if {[info exists by_domain]} {
    dict for {domain domain_lengths} $by_domain {
        if {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] > 1} {
            lappend unbalanced $domain
        }
    }
}
verdict scan/balance [expr {[llength $unbalanced] == 0}] "chains of one domain differ by one flop at most [join $unbalanced]"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
