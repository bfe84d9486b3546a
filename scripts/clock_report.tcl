# Clock report

set check_name clock_report
source [file join [file dirname [info script]] check_lib.tcl]

set level [setting TSU_LEVEL]
set corner [setting TSU_CORNER]
set mode [expr {[setting TSU_MODE] eq "" ? "func" : [setting TSU_MODE]}]

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# Check the inputs
set root [file dirname [file dirname [file normalize [info script]]]]
set corner_tags {slow SS fast FF}
if {$level ni {tsu tsu_port} || ![dict exists $corner_tags $corner] || $mode ni {func shift}} {
    verdict $corner/inputs 0 "level $level, corner $corner, mode $mode" "tsu or tsu_port, slow or fast, func or shift"
    finish
}
set inputs [list [setting TSU_ODB]]
if {$level eq "tsu"} {
    set view_file [setting TSU_VIEWS]/tsu_port_$corner.lib
    lappend inputs $view_file
}
if {[setting TSU_SPEF] ne ""} {
    lappend inputs $::env(TSU_SPEF)
}
foreach input $inputs {
    if {![file isfile $input] || ![file readable $input]} {
        verdict $corner/inputs 0 "'$input' is missing" "every input readable"
        finish
    }
}

# Read one corner
# With several corners in one session OpenSTA mixes their latencies for
# generated clocks, so each corner has a session of its own.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set ideal 0
suppress_message STA 1212
define_corners $corner
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach threshold {LVT SLVT} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${threshold}_[dict get $corner_tags $corner]_nldm_*] {
            read_liberty -corner $corner $file
        }
    }
}
if {$level eq "tsu"} {
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $view_file
}
puts "clock_report: $level at $corner, reading $::env(TSU_ODB)"
read_db $::env(TSU_ODB)
set block [ord::get_db_block]

# Read the constraints as the flow reads them after the tree
# Shift mode is read as sign-off reads it, with scan_clk through every mux
if {$mode eq "func"} {
    set ::env(TSU_FLOW) 1
} else {
    set ::env(TSU_FLOW) 0
}
set ::clock_tree_built 1
read_sdc $root/constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[setting TSU_SPEF] ne ""} {
    read_spef $::env(TSU_SPEF)
    puts "clock_report: parasitics from $::env(TSU_SPEF)"
} else {
    estimate_parasitics -placement
    puts "clock_report: parasitics estimated from placement"
}
sta::worst_slack_cmd max

# Collect the clock sinks
# Register clock pins and every clock pin of a macro or partition are sinks.
# Clock gates are not. Arrival is midway between early and late latency, as
# the port budgets take it, on the pin's active edge.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$edge ne ""} {
        dict set sinks [get_full_name $pin] [list $pin $edge]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {rclk wclk core_clk rx_clk tx_clk}} {
            set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
            if {[llength $pin]} {
                dict set sinks [get_full_name $pin] [list $pin rise]
            }
        }
    }
}
set arrivals {}
dict for {name entry} $sinks {
    lassign $entry pin edge
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1] {
        if {$clock ne "scan_clk" && [dict exists $corners $corner]} {
            dict set arrivals $clock $name [dict get $corners $corner]
        }
    }
}
foreach clock [dict keys $arrivals] {
    puts "clock_report: $clock reaches [dict size [dict get $arrivals $clock]] sinks"
}

# Find sinks that hang straight off a port, gate or mux
# Before the tree is built every sink sits on the source net, so such a sink
# on a net with more than one load means that the clock is still ideal.
proc unbuffered {names} {
    global sinks
    set count 0
    foreach name $names {
        set iterm [sta::sta_to_db_pin [lindex [dict get $sinks $name] 0]]
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} {
            continue
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Judge insertion and skew of one region
# Sinks give their own arrival. A partition adds the arrivals of its flops,
# and only its pin is checked for a built tree.
proc region {name clock names insertion_limit skew_limit {flops {}} {pins {}}} {
    global arrivals corner
    set times [lmap sink $names {dict get $arrivals $clock $sink}]
    lappend times {*}$flops
    if {[llength $times] == 0} {
        verdict $corner/$name/insertion 0 "no sinks" "$insertion_limit ps at most"
        return
    }
    set loose [unbuffered [concat $names $pins]]
    if {$loose} {
        set ::ideal 1
        verdict $corner/$name/insertion 0 "no clock tree, $loose sinks on the source net" "$insertion_limit ps at most"
        return
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set skew [expr {$latest - $earliest}]
    set details "min [ps $earliest]"
    if {[llength $names]} {
        set mean [expr {[tcl::mathop::+ {*}[lrange $times 0 [llength $names]-1]] / [llength $names]}]
        append details ", mean [ps $mean] over [llength $names] sinks"
    }
    if {[llength $pins]} {
        append details ", [llength $pins] partition[expr {[llength $pins] > 1 ? "s" : ""}] by the view"
    }
    verdict $corner/$name/insertion [expr {$latest * 1e12 <= $insertion_limit}] "[ps $latest] ps ($details)" \
        "$insertion_limit ps at most"
    verdict $corner/$name/skew [expr {$skew * 1e12 <= $skew_limit}] "[ps $skew] ps" "$skew_limit ps at most"
}

# Judge the spread of port registers around their mean
proc spread {name clock names limit} {
    global arrivals corner
    if {[llength $names] == 0} {
        verdict $corner/$name/spread 0 "no registers found" "$limit ps of the mean"
        return
    }
    set loose [unbuffered $names]
    if {$loose} {
        set ::ideal 1
        verdict $corner/$name/spread 0 "no clock tree, $loose registers on the source net" "$limit ps of the mean"
        return
    }
    set times [lmap sink $names {dict get $arrivals $clock $sink}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    foreach time $times {
        set worst [expr {max($worst, abs($time - $mean))}]
    }
    verdict $corner/$name/spread [expr {$worst * 1e12 <= $limit}] \
        "[ps $worst] ps from a mean of [ps $mean] ps ([llength $names] registers)" "$limit ps of the mean"
}

# Clock pins on one clock of the instances that some pins belong to
proc clock_pins_of {clock pins} {
    global arrivals sinks
    set wanted {}
    foreach pin $pins {
        dict set wanted [get_full_name [$pin instance]] 1
    }
    set names {}
    foreach sink [dict keys [dict get $arrivals $clock]] {
        if {[dict exists $wanted [get_full_name [[lindex [dict get $sinks $sink] 0] instance]]]} {
            lappend names $sink
        }
    }
    return $names
}

# Judge the setup and hold slack at each gate's enable
# The slack means nothing until the tree is built, so a level whose regions
# were refused gets no verdict here either.
proc gate_enables {} {
    global block corner mode
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        incr gates
        set pin [get_pins [string map {\\ {}} [$inst getName]]/ENA]
        regexp {u_gate(\d+)} [$inst getName] -> gate
        if {$::ideal} {
            verdict $corner/$mode/gate$gate/enable_setup 0 "no clock tree" "0 ps or more"
            continue
        }
        foreach {kind delay} {setup max hold min} {
            set ends [find_timing_paths -to $pin -path_delay $delay]
            if {[llength $ends] == 0} {
                verdict $corner/$mode/gate$gate/enable_$kind 0 "no path to [get_full_name $pin]" "0 ps or more"
                continue
            }
            set slack [get_property [lindex $ends 0] slack]
            set start [get_full_name [get_property [lindex $ends 0] startpoint]]
            verdict $corner/$mode/gate$gate/enable_$kind [expr {$slack >= 0}] [format "%.1f ps from %s" $slack $start] "0 ps or more"
        }
    }
    puts "clock_report: $gates clock gates"
}

# Judge only the gate enables in shift
if {$mode eq "shift"} {
    gate_enables
    finish
}

# Judge the partition's three clocks
if {$level eq "tsu_port"} {
    foreach clock {core_clk rx_clk tx_clk} {
        set names [expr {[dict exists $arrivals $clock] ? [dict keys [dict get $arrivals $clock]] : {}}]
        set limits [dict get {core_clk {595 100} rx_clk {350 80} tx_clk {595 100}} $clock]
        region $clock $clock $names {*}$limits
    }

    # Judge the receive and transmit port registers
    set rx_inputs [get_ports {rx_data* rx_ctrl* rx_valid rx_lane_* rx_am_*}]
    set rx_registers [get_fanout -from $rx_inputs -endpoints_only -flat]
    spread rx_inputs rx_clk [clock_pins_of rx_clk $rx_registers] 50
    set tx_outputs [get_ports {tx_data* tx_ctrl*}]
    set tx_registers [get_fanin -to $tx_outputs -startpoints_only -flat]
    spread tx_outputs tx_clk [clock_pins_of tx_clk $tx_registers] 50
    gate_enables
    finish
}

# Sort the top's core_clk sinks by gate
# Gate n (u_clocks.u_gate<n>) clocks port region n, gate 4 the correction
# pipeline. The nets behind each gate are followed through the tree's buffers.
set behind {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    regexp {u_gate(\d+)} [$inst getName] -> gate
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                dict set behind [$iterm getId] $gate
            }
        }
    }
}
set regions {ungated {} port0 {} port1 {} port2 {} port3 {} shared {}}
set partition_pins {}
dict for {name time} [dict get $arrivals core_clk] {
    set pin [lindex [dict get $sinks $name] 0]
    if {[get_property [$pin instance] ref_name] eq "tsu_port"} {
        dict set partition_pins $name $time
        continue
    }
    set id [[sta::sta_to_db_pin $pin] getId]
    if {![dict exists $behind $id]} {
        dict lappend regions ungated $name
    } elseif {[dict get $behind $id] == 4} {
        dict lappend regions shared $name
    } else {
        dict lappend regions port[dict get $behind $id] $name
    }
}

# Judge each region and the top as a whole
set top_sinks {}
dict for {name names} $regions {
    region core_clk/$name core_clk $names 595 80
    lappend top_sinks {*}$names
}
region core_clk/top core_clk $top_sinks 595 80

# Read a partition's own clock tree from its Liberty view
proc view_tree {file pin} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$pin\")" $text]
    set found {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
            return {}
        }
        lappend found [expr {$value * 1e-12}]
    }
    return $found
}

# Judge across the partition boundary
# A partition's flops lie between its pin's arrival plus the view's minimum
# and maximum clock tree path. The view's paths carry the 5% derate, early and
# late, so these figures are a little pessimistic.
set boundary {}
set ok 1
foreach {clock pin} {core_clk core_clk tx_clk tx_clk rx_clk rx_clk} {
    set tree($pin) [view_tree $view_file $pin]
    if {[llength $tree($pin)] != 2 || [lindex $tree($pin) 1] <= 0} {
        verdict $corner/view/$pin 0 "no clock tree path for $pin in [file tail $view_file]" "a view of the built tree"
        set ok 0
    }
}
if {$ok} {
    dict for {name time} $partition_pins {
        lappend boundary [expr {$time + [lindex $tree(core_clk) 0]}] [expr {$time + [lindex $tree(core_clk) 1]}]
    }
    if {[dict size $partition_pins] != 4} {
        verdict $corner/core_clk/boundary/insertion 0 "core_clk reaches [dict size $partition_pins] partitions" "595 ps at most"
    } else {
        region core_clk/boundary core_clk $top_sinks 595 100 $boundary [dict keys $partition_pins]
    }

    # Judge the partition clocks at the top
    set transmit {}
    set transmit_pins {}
    foreach port {0 1 2 3} {
        set pin "g_column\[$port\].u_port/rx_clk"
        if {![dict exists $arrivals rx_clk$port $pin]} {
            verdict $corner/rx_clk$port/insertion 0 "rx_clk$port does not reach $pin" "350 ps at most"
        } else {
            set time [dict get $arrivals rx_clk$port $pin]
            set times [list [expr {$time + [lindex $tree(rx_clk) 0]}] [expr {$time + [lindex $tree(rx_clk) 1]}]]
            region rx_clk$port rx_clk$port {} 350 80 $times [list $pin]
        }
        set pin "g_column\[$port\].u_port/tx_clk"
        if {[dict exists $arrivals tx_clk $pin]} {
            set time [dict get $arrivals tx_clk $pin]
            lappend transmit [expr {$time + [lindex $tree(tx_clk) 0]}] [expr {$time + [lindex $tree(tx_clk) 1]}]
            lappend transmit_pins $pin
        }
    }
    if {[llength $transmit_pins] != 4} {
        verdict $corner/tx_clk/insertion 0 "tx_clk reaches [llength $transmit_pins] partitions" "595 ps at most"
    } else {
        region tx_clk tx_clk {} 595 100 $transmit $transmit_pins
    }
}

# Judge the north port registers
set north_inputs [get_ports {eg*_data* eg*_ctrl* eg*_ts* eg*_valid tod_sync}]
set north_outputs [get_ports {eg*_ready its*}]
set north_registers [get_fanout -from $north_inputs -endpoints_only -flat]
lappend north_registers {*}[get_fanin -to $north_outputs -startpoints_only -flat]
spread north_ports core_clk [clock_pins_of core_clk $north_registers] 40

gate_enables
finish
