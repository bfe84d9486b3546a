# Clock arrival on the leaves that the ECO loaded

set check_name leaf_arrivals
source [file join [file dirname [info script]] check_lib.tcl]

set corner [setting TSU_CORNER]
set corner_tags {slow SS fast FF}
set root [file dirname [file dirname [file normalize [info script]]]]

# Check the inputs
# TSU_ODB and TSU_SPEF name the design, TSU_LEAVES the list of loaded
# leaves, TSU_OUT the table that this session writes. With TSU_BEFORE, the
# table of the frozen design, every sink in it is compared.
set inputs [list [setting TSU_ODB] [setting TSU_SPEF] [setting TSU_LEAVES] [setting TSU_VIEWS]/tsu_port_$corner.lib]
if {[setting TSU_BEFORE] ne ""} {
    lappend inputs $::env(TSU_BEFORE)
}
if {![dict exists $corner_tags $corner] || [setting TSU_OUT] eq ""} {
    verdict $corner/inputs 0 "corner '$corner', table '[setting TSU_OUT]'" "slow or fast, and a table to write"
    finish
}
foreach input $inputs {
    if {![file isfile $input] || ![file readable $input]} {
        verdict $corner/inputs 0 "'$input' is missing" "every input readable"
        finish
    }
}

# Time one corner
read_corner_libraries $corner [dict get $corner_tags $corner]
read_liberty -corner $corner [setting TSU_VIEWS]/tsu_port_$corner.lib
puts "leaf_arrivals: reading $::env(TSU_ODB) at $corner"
read_db $::env(TSU_ODB)
set block [ord::get_db_block]
set ::env(TSU_FLOW) 1
set ::clock_tree_built 1
read_sdc $root/constraints/tsu_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(TSU_SPEF)
sta::worst_slack_cmd max

# Write the arrival of every sink on each listed leaf
set stream [open $::env(TSU_LEAVES)]
set leaves [lmap line [split [string trim [read $stream]] "\n"] {lindex [split $line "\t"] 0}]
close $stream
set arrivals [dict create]
set missing 0
foreach leaf $leaves {
    set net [$block findNet $leaf]
    if {$net eq "NULL"} {
        puts "leaf_arrivals: no net $leaf"
        incr missing
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            puts "leaf_arrivals: no timing pin $name"
            incr missing
            continue
        }
        set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
        set value ""
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1] {
            if {$clock eq "core_clk" && [dict exists $corners $corner]} {
                set value [dict get $corners $corner]
            }
        }
        if {$value eq ""} {
            puts "leaf_arrivals: $name has no core_clk arrival"
            incr missing
            continue
        }
        dict set arrivals $name [list $leaf $value]
    }
}
set out [open $::env(TSU_OUT) w]
dict for {name entry} $arrivals {
    puts $out [join [list $name {*}$entry] "\t"]
}
close $out
verdict $corner/leaves [expr {$missing == 0}] "[llength $leaves] leaves, [dict size $arrivals] sinks timed, $missing missing" \
    "every sink timed"

# Compare with the frozen design
if {[setting TSU_BEFORE] ne ""} {
    set stream [open $::env(TSU_BEFORE)]
    set compared 0
    set lost 0
    set worst_rise 0.0
    set worst_fall 0.0
    puts [format "leaf_arrivals: %-60s %-44s %9s %9s %7s" sink leaf before after shift]
    foreach line [split [string trim [read $stream]] "\n"] {
        lassign [split $line "\t"] name leaf before
        if {![dict exists $arrivals $name]} {
            puts "leaf_arrivals: $name is no longer on $leaf"
            incr lost
            continue
        }
        set after [lindex [dict get $arrivals $name] 1]
        set shift [expr {($after - $before) * 1e12}]
        set worst_rise [expr {max($worst_rise, $shift)}]
        set worst_fall [expr {min($worst_fall, $shift)}]
        puts [format "leaf_arrivals: %-60s %-44s %9.1f %9.1f %+7.1f" $name $leaf \
            [expr {$before * 1e12}] [expr {$after * 1e12}] $shift]
        incr compared
    }
    close $stream
    verdict $corner/compared [expr {$lost == 0 && $compared > 0}] \
        "$compared sinks of the frozen design, $lost lost; arrival moved from [format %+.1f $worst_fall] to [format %+.1f $worst_rise] ps" \
        "every sink of the frozen design still on its leaf"
}
finish
