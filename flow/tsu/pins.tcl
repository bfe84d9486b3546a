# tsu pin placement

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

proc scan_names {kind first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "$kind\[$chain\]"
    }
    return $names
}

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[[$block getDieArea] dx] / $unit}]
set column [expr {$width / 4}]
set middle [expr {$width / 2}]

# Put the clock, time apply and test pins at the middle of the north edge
set_io_pin_constraint -pin_names {core_clk scan_clk tod_sync} -region top:[expr {$middle - 2}]-[expr {$middle + 2}]
# Count the top's own chains from the scan plan and the partitions' from the ports
set top_chains 0
foreach entry $::env(TSU_SCAN_PLAN) {
    incr top_chains [lindex [split $entry :] 1]
}
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set port_chains [expr {($scan_ports - $top_chains) / 4}]
set last [expr {$top_chains - 1}]
set centre [concat {core_rst_n test_mode scan_en} [scan_names scan_in 0 $last] [scan_names scan_out 0 $last]]
set_io_pin_constraint -pin_names $centre -region top:[expr {$middle - $column / 2}]-[expr {$middle + $column / 2}]

# Put each port's egress, timestamps and partition chains in its own column
foreach port {0 1 2 3} {
    set west [expr {$port * $column + 0.5}]
    set east [expr {($port + 1) * $column - 0.5}]
    set first [expr {$top_chains + $port_chains * $port}]
    set last [expr {$first + $port_chains - 1}]
    set north [concat [port_names "eg${port}_* its${port}_*"] \
        [scan_names scan_in $first $last] [scan_names scan_out $first $last]]
    set_io_pin_constraint -pin_names $north -region top:$west-$east
}

# Put each port's receive tap and transmit pins under its partition
# The partitions are placed before the pins, so their outlines are read here.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tsu_port"} {
        continue
    }
    regexp {(\d+)} [$inst getName] -> port
    set box [$inst getBBox]
    set west [expr {[$box xMin] / $unit + 0.5}]
    set east [expr {[$box xMax] / $unit - 0.5}]
    set south [concat [port_names "rx${port}_* tx${port}_*"] rx_clk$port rx_rst_n$port]
    set_io_pin_constraint -pin_names $south -region bottom:$west-$east
}

# Put tx_clk and tx_rst_n in the south channel between u_port1 and u_port2
set_io_pin_constraint -pin_names {tx_clk tx_rst_n} -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}]

puts "pins: north by column, south under each partition, clocks at the middle"
