# Flat timing across the hierarchy

set check_name flat_timing
source [file join [file dirname [info script]] check_lib.tcl]

set corner [setting TSU_CORNER]
set mode [setting TSU_MODE]

# Check the inputs
set root [file dirname [file dirname [file normalize [info script]]]]
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner] || $mode ni {func shift}} {
    verdict $mode/$corner/inputs 0 "corner $corner, mode $mode" "slow or fast, func or shift"
    finish
}
foreach name {TSU_TOP_NETLIST TSU_PORT_NETLIST TSU_TOP_SPEF TSU_PORT_SPEF} {
    if {![file isfile [setting $name]] || ![file readable [setting $name]]} {
        verdict $mode/$corner/inputs 0 "$name '[setting $name]' is missing" "netlists and SPEF of both levels"
        finish
    }
}

# Read one corner
read_corner_libraries $corner [dict get $corner_tags $corner]

# Link the top with the partition's netlist in place of its view
puts "flat_timing: $mode at $corner"
read_verilog $::env(TSU_PORT_NETLIST)
read_verilog $::env(TSU_TOP_NETLIST)
link_design tsu
set partitions [get_cells -filter "ref_name == tsu_port" *]
puts "flat_timing: [llength $partitions] partitions linked from $::env(TSU_PORT_NETLIST)"
if {[llength $partitions] != 4} {
    verdict $mode/$corner/link 0 "[llength $partitions] partitions" "4 copies of tsu_port"
    finish
}

# Annotate both levels
read_spef $::env(TSU_TOP_SPEF)
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(TSU_PORT_SPEF)
}
report_parasitic_annotation

# Read the mode's constraints with the trees built
# TSU_FLOW stays unset, so case analysis holds the mode. TSU_SDC replaces the
# file only to show a failure.
set sdc $root/constraints/tsu_$mode.sdc
if {[setting TSU_SDC] ne ""} {
    set sdc $::env(TSU_SDC)
}
puts "flat_timing: constraints from $sdc"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Bound the crossings inside the partitions
# The top's constraints see each partition as its view, so the crossings
# between its clocks are bounded only by the partition's own constraints.
# Their clock pairs and bound are read from there and put on the top's clocks
# (rx_clk of partition n is rx_clk<n>). Shift runs on scan_clk alone.
if {$mode eq "func"} {
    set stream [open $root/constraints/tsu_port_func.sdc]
    set text [read $stream]
    close $stream
    set pattern {foreach \{from to\} \{([^\}]*)\} \{\s*set_max_delay (\S+) -ignore_clock_latency}
    if {![regexp $pattern $text -> pairs bound] || [llength $pairs] % 2} {
        verdict $mode/$corner/crossings 0 "no crossing bounds found in the partition's constraints" "one bound for every crossing"
        finish
    }
    foreach port {0 1 2 3} {
        foreach {from to} [string map [list rx_clk rx_clk$port] $pairs] {
            set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
    }
    puts "flat_timing: crossings $pairs of each partition bounded to $bound ps"
}

proc sum_of {values name} {
    expr {[dict exists $values $name] ? [dict get $values $name] : 0}
}

# Sum slack by capturing clock
proc slack_by_clock {delay} {
    set worst {}
    set total {}
    set failing {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e30] {
        set clock [get_property $path_end endpoint_clock]
        set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path_end slack]
        if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slack [get_full_name [get_property $path_end endpoint]]]
        }
        if {$slack < 0} {
            dict set total $name [expr {[sum_of $total $name] + $slack}]
            dict incr failing $name
        }
    }
    return [list $worst $total $failing]
}

# Judge setup and hold per clock
foreach {kind delay} {setup max hold min} {
    lassign [slack_by_clock $delay] worst total failing
    if {[dict size $worst] == 0} {
        verdict $mode/$corner/$kind 0 "no constrained paths" "WNS 0 ps or more"
        continue
    }
    foreach name [lsort [dict keys $worst]] {
        lassign [dict get $worst $name] slack endpoint
        set figure [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst at %s" \
            $slack [sum_of $total $name] [sum_of $failing $name] $endpoint]
        verdict $mode/$corner/$kind/$name [expr {$slack >= 0}] $figure "WNS 0 ps or more"
    }
}

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
finish
