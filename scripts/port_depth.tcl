# Logic depth between the top's ports and their registers

# Run through ORFS's run target with CORNERS=slow, TSU_ODB, TSU_SPEF and
# TSU_SDC. For each port group the worst setup path is read, and its cells are
# counted: all of them, and those that are neither buffers nor inverters.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TSU_ODB)
read_spef $::env(TSU_SPEF)
set ::env(TSU_FLOW) 0
set ::clock_tree_built 1
read_sdc $::env(TSU_SDC)
set_propagated_clock [all_clocks]

set groups {
    "egress data and control" in {eg*_data* eg*_ctrl* eg*_valid}
    "egress timestamps"       in {eg*_ts*}
    "tod_sync"                in {tod_sync}
    "receive inputs"          in {rx?_data* rx?_ctrl* rx?_valid rx?_lane* rx?_am*}
    "egress ready"            out {eg*_ready}
    "ingress timestamps"      out {its*}
    "transmit outputs"        out {tx?_data* tx?_ctrl* tx?_valid}
}

# Count the cells of one path
proc path_cells {path} {
    set cells 0
    set logic 0
    set seen {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {$name in $seen} {
            continue
        }
        lappend seen $name
        incr cells
        if {![regexp {^(BUF|INV|HB|CKINV)} [get_property $inst ref_name]]} {
            incr logic
        }
    }
    return [list $cells $logic]
}

set failures 0
foreach {label direction patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
        puts "port_depth: $label: no ports match $patterns"
        incr failures
        continue
    }
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        puts "port_depth: $label: no timed path"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    lassign [path_cells $path] cells logic
    # A launching register counts as one cell of an output path
    if {$direction eq "out"} {
        incr cells -1
        incr logic -1
    }
    puts [format "DEPTH %-24s %4d ports, worst slack %7.1f ps, %2d cells (%2d logic) from %s to %s" \
        $label [llength $ports] [get_property $path slack] $cells $logic \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
exit $failures
