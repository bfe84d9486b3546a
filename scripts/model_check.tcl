# Timing model against flat timing

set check_name model_check
source [file join [file dirname [info script]] check_lib.tcl]

set corner [setting TSU_CORNER]
set model_file [setting TSU_MODEL]

# Tolerance
# The model comes from the same timer, netlists and parasitics as flat
# timing, with the same clocks and no driving cell, so the two differ only
# where the model folds a path into one number: the partition view's scalar
# checks ignore the slew at the partition's pins. Whatever the model
# misses comes out of the chip's cycle on that clock, so the limit is 0.5% of
# the clock's period (5 ps on core_clk, 6.4 ps on rx_clk and tx_clk, 50 ps on
# scan_clk), a sixth of the functional clocks' setup uncertainty.
set tolerance_share 0.005

# Check the inputs
set root [file dirname [file dirname [file normalize [info script]]]]
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
    verdict $corner/inputs 0 "corner '$corner'" "slow or fast"
    finish
}
foreach name {TSU_MODEL TSU_TOP_NETLIST TSU_PORT_NETLIST TSU_TOP_SPEF TSU_PORT_SPEF} {
    if {![file isfile [setting $name]] || ![file readable [setting $name]]} {
        verdict $corner/inputs 0 "$name '[setting $name]' is missing" "the model, netlists and SPEF of both levels"
        finish
    }
}
puts "model_check: the model must lie within [expr {$tolerance_share * 100}]% of the clock period of flat timing"

# Read the model's arcs
# Each arc is kept as {pin clock type} with its rise and fall tables, and each
# pin's capacitance in pin_caps.
proc read_model {file} {
    global pin_caps
    set pin_caps {}
    set stream [open $file]
    set arcs {}
    set cell ""
    set pin ""
    set related ""
    set table ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {[regexp {^\s*bus\s*\(} $line]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> value]} {
            dict set pin_caps $pin $value
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set related ""
            set type ""
            set index {}
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(} $line -> table]} {
            set index {}
        } elseif {[regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> values]} {
            set index [split [string map {" " ""} $values] ,]
        } elseif {[regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> values]} {
            if {$table in {cell_rise cell_fall rise_constraint fall_constraint} && $related ne ""} {
                dict lappend arcs [list $pin $related $type] [list $index [split [string map {" " ""} $values] ,]]
            }
        }
    }
    close $stream
    return [list $cell $arcs]
}

# Evaluate a table at one load, straight-line beyond its ends
proc lookup {table load} {
    lassign $table index values
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index $i+1]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

lassign [read_model $model_file] model_cell model_arcs
puts "model_check: [dict size $model_arcs] arcs of cell '$model_cell' in $model_file"
if {$model_cell ne "tsu" || [dict size $model_arcs] == 0} {
    verdict $corner/model 0 "no arcs of cell tsu in $model_file" "the top's Liberty view"
    finish
}

# Take the output load from the constraints
set stream [open $root/constraints/tsu_func.sdc]
set sdc_text [read $stream]
close $stream
if {![regexp {\n\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $sdc_text -> load]} {
    verdict $corner/inputs 0 "no set_load on all outputs in constraints/tsu_func.sdc" "one load for every output"
    finish
}

# Read one corner
read_corner_libraries $corner [dict get $corner_tags $corner]

# Link the top with the partition's netlist in place of its view
puts "model_check: flat top at $corner"
read_verilog $::env(TSU_PORT_NETLIST)
read_verilog $::env(TSU_TOP_NETLIST)
link_design tsu
set partitions [get_cells -filter "ref_name == tsu_port" *]
if {[llength $partitions] != 4} {
    verdict $corner/link 0 "[llength $partitions] partitions" "4 copies of tsu_port"
    finish
}
read_spef $::env(TSU_TOP_SPEF)
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(TSU_PORT_SPEF)
}

# Read the constraints as the view was written (check_lib.tcl)
read_view_constraints $root

# Measure from the clock pins alone
# The model's setup and hold values leave out the clock uncertainty and the
# derates, which the chip's timing adds once more. Flat timing leaves them
# out too, and every port of a group is timed from zero at its clock pin.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
unset_timing_derate

# Port groups
# Each group is {name clock input_patterns output_patterns}. The receive
# inputs of port n are timed on rx_clk<n>. test_mode and the resets are
# static in both modes, so no group holds them.
set groups {
    egress_inputs core_clk {eg?_data* eg?_ctrl* eg?_ts* eg?_valid} {}
    egress_ready core_clk {} {eg?_ready}
    ingress_timestamps core_clk {} {its?_*}
    receive rx_clk {rx?_*} {}
    transmit tx_clk {} {tx?_*}
    tod_sync core_clk {tod_sync} {}
    scan scan_clk {scan_in* scan_en} {scan_out*}
}
proc clock_of {clock port} {
    if {$clock eq "rx_clk"} {
        regexp {^rx(\d)_} [get_name $port] -> index
        return rx_clk$index
    }
    return $clock
}
foreach {name clock inputs outputs} $groups {
    foreach pattern $inputs {
        foreach port [get_ports $pattern] {
            set_input_delay 0 -clock [clock_of $clock $port] $port
        }
    }
    foreach pattern $outputs {
        foreach port [get_ports $pattern] {
            set_output_delay 0 -clock [clock_of $clock $port] $port
        }
    }
}
puts "model_check: timing every port of [expr {[llength $groups] / 4}] groups from its clock pin"
puts "model_check: each error is the model's value less the flat one, so a negative error is optimistic"
sta::worst_slack_cmd max

# Largest value of the model's arcs of one kind at a port
# A clock-to-output table is indexed by the whole capacitance of the net that
# the output drives. write_timing_model gives the output pin the capacitance
# of the wire inside the block, from the port's driver to the pin, and a
# timer adds that pin capacitance to the outside load, so the table is read at
# their sum. An output pin without a capacitance can't be read and fails.
proc model_value {pin clock types} {
    global model_arcs load pin_caps
    set found {}
    foreach type $types {
        set key [list $pin $clock $type]
        if {[dict exists $model_arcs $key]} {
            if {$type eq "rising_edge"} {
                if {![dict exists $pin_caps $pin]} {
                    return ""
                }
                set net_load [expr {$load + [dict get $pin_caps $pin]}]
            } else {
                set net_load $load
            }
            foreach table [dict get $model_arcs $key] {
                lappend found [lookup $table $net_load]
            }
        }
    }
    if {![llength $found]} {
        return ""
    }
    return [tcl::mathfunc::max {*}$found]
}

# Flat value of one kind at a port: the setup and hold margins and the
# clock-to-output that the model's arcs stand for
proc flat_value {port kind period} {
    set slack [get_property $port [expr {$kind eq "hold" ? "slack_min" : "slack_max"}]]
    if {$slack eq "" || abs($slack) > 1e6} {
        return ""
    }
    if {$kind eq "hold"} {
        return [expr {-$slack}]
    }
    return [expr {$period - $slack}]
}

# Compare each group
foreach {name clock inputs outputs} $groups {
    set kinds {}
    foreach pattern $inputs {
        foreach port [get_ports $pattern] {
            lappend kinds [list $port setup setup_rising] [list $port hold hold_rising]
        }
    }
    foreach pattern $outputs {
        foreach port [get_ports $pattern] {
            lappend kinds [list $port clock_to_output rising_edge]
        }
    }
    set worst {}
    set unmeasured {}
    set compared 0
    set reference [expr {$clock eq "rx_clk" ? "rx_clk0" : $clock}]
    set tolerance [expr {$tolerance_share * [get_property [get_clocks $reference] period]}]
    foreach entry $kinds {
        lassign $entry port kind type
        set pin_clock [clock_of $clock $port]
        set period [get_property [get_clocks $pin_clock] period]
        set model [model_value [get_name $port] $pin_clock $type]
        set flat [flat_value $port $kind $period]
        if {$model eq "" || $flat eq ""} {
            lappend unmeasured "[get_name $port] $kind ([expr {$model eq "" ? "no model arc or pin capacitance" : "no flat path"}])"
            continue
        }
        incr compared
        set error [expr {$model - $flat}]
        if {![dict exists $worst $kind] || abs($error) > abs([lindex [dict get $worst $kind] 0])} {
            dict set worst $kind [list $error [get_name $port] $model $flat]
        }
    }
    set figures {}
    set ok [expr {$compared > 0 && [llength $unmeasured] == 0}]
    foreach kind {setup hold clock_to_output} {
        if {[dict exists $worst $kind]} {
            lassign [dict get $worst $kind] error port model flat
            lappend figures [format "%s %+.1f ps at %s (model %.1f, flat %.1f)" $kind $error $port $model $flat]
            if {abs($error) > $tolerance} {
                set ok 0
            }
        }
    }
    if {[llength $unmeasured]} {
        lappend figures "[llength $unmeasured] not measured, first [lindex $unmeasured 0]"
    }
    if {$compared == 0} {
        lappend figures "nothing compared"
    }
    verdict $corner/$name $ok "$compared arcs on $clock, worst [join $figures {, }]" \
        [format "model within %.1f ps of flat" $tolerance]
}
finish
