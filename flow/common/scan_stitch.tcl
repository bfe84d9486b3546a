# Scan chain stitching

# Stitch the SDFH flops into chains after global placement. TSU_SCAN_PLAN
# gives the chains of each clock domain in chain order (core_clk:5 rx_clk:2
# tx_clk:1 is scan_in[0:4] on core_clk, [5:6] on rx_clk, [7] on tx_clk), so
# that the constraints can name each scan_in by its domain. A chain holds one
# domain only and needs no lockup latch, and the chains of a domain differ in
# length by one flop at most.
set block [ord::get_db_block]
set db [ord::get_db]
set plan {}
foreach entry $::env(TSU_SCAN_PLAN) {
    lassign [split $entry :] domain count
    dict set plan $domain $count
}

# Follow a clock pin back to the input port that clocks it. The root muxes
# are followed on their functional input (A1) and the gates on CLK.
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
                break
            }
        }
        if {$driver eq "NULL"} {
            return undriven
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        switch -regexp -- $master_name {
            {^ICG}               { set iterm [$inst findITerm CLK] }
            {^AO22}              { set iterm [$inst findITerm A1] }
            {^(BUF|INV|CKINV|HB)} { set iterm [$inst findITerm A] }
            default              { return "logic:$master_name" }
        }
    }
    return "too deep"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $plan $source]} {
        error "scan_stitch: [$inst getName] is clocked from $source, which TSU_SCAN_PLAN does not name"
    }
    dict lappend domains $source [list $inst {*}[center $inst]]
}

# Order each chain by placement
# The flops of a domain are cut into vertical stripes, one per chain. Each
# chain runs down the west half of its stripe and back up the east half, so it
# ends near where it starts.
set chains {}
dict for {domain share} $plan {
    if {![dict exists $domains $domain]} {
        error "scan_stitch: no scan flop is clocked from $domain"
    }
    set flops [dict get $domains $domain]
    set by_x [lsort -integer -index 1 $flops]
    set count [llength $by_x]
    for {set stripe 0} {$stripe < $share} {incr stripe} {
        set first [expr {$stripe * $count / $share}]
        set last [expr {($stripe + 1) * $count / $share - 1}]
        set members [lrange $by_x $first $last]
        set half [expr {[llength $members] / 2}]
        set west [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set east [lsort -integer -index 2 [lrange $members $half end]]
        set order {}
        foreach entry [concat $west $east] {
            lappend order [lindex $entry 0]
        }
        lappend chains [list $domain $order]
    }
}

# Find the port nets
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    return $bterm
}
set test_mode [[port_net $block test_mode] getNet]
if {$test_mode eq "NULL"} {
    error "scan_stitch: test_mode drives nothing"
}
set and_master [$db findMaster AND2x2_ASAP7_75t_L]

# Connect each chain
set report {}
set index 0
foreach chain $chains {
    lassign $chain domain order

    # Take scan_in[i] to the first flop
    set scan_in [port_net $block "scan_in\[$index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Free scan_out[i] from its tie cell
    set scan_out [port_net $block "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            odb::dbNet_destroy $old_net
        }
    }

    # Gate the last QN with test_mode
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    lassign [center [lindex $order end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    [$gate findITerm Y] connect $out_net
    $scan_out connect $out_net

    lappend report [list $index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}

# Write the chain list
set list_file $::env(RESULTS_DIR)/3_scan_chains.txt
set out [open $list_file w]
foreach entry $report {
    puts $out [join $entry "\t"]
}
close $out
foreach entry $report {
    lassign $entry index domain length
    puts "scan_stitch: chain $index, $domain, $length flops"
}

# Connect the new gates and port buffers to the supplies
global_connect
