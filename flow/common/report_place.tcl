# Placed timing and size report

# Time the placed level at the slow corner in func, with placement parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TSU_ODB)
set ::env(TSU_FLOW) 0
read_sdc $::env(TSU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Count cells and area
set cells 0
set flops 0
set slvt 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[regexp {^(SDF|DFF|ASYNC)} $name]} {
        incr flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
        incr buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($unit * $unit)}]
puts [format "REPORT cells %d (flops %d, buffers %d, SLVT %.1f%%)" $cells $flops $buffers [expr {100.0 * $slvt / $cells}]]
puts [format "REPORT cell area %.0f um2, macro area %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
puts [format "REPORT utilization %.1f%% (cells and taps over the core less macros)" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Sum slack by capturing clock
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst($name) ""
    set total($name) 0.0
    set count($name) 0
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq ""} {
        continue
    }
    set name [get_name $clock]
    set slack [get_property $path_end slack]
    if {$worst($name) eq "" || $slack < $worst($name)} {
        set worst($name) $slack
        set worst_path($name) [list [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    if {$slack < 0} {
        set total($name) [expr {$total($name) + $slack}]
        incr count($name)
    }
}
foreach name [lsort [array names worst]] {
    if {$worst($name) eq ""} {
        puts "REPORT setup $name no paths"
        continue
    }
    puts [format "REPORT setup %s WNS %.1f ps TNS %.1f ps failing %d" $name $worst($name) $total($name) $count($name)]
    puts "REPORT   worst from [lindex $worst_path($name) 0] to [lindex $worst_path($name) 1]"
}

# Print the worst paths in full
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
