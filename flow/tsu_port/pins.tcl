# tsu_port pin placement

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set middle [expr {$width / 2}]

# Keep the clock pins at fixed points
# The top's core_clk trunk drops to the middle of the north edge, and its tx_clk
# tree in the south channel reaches every copy at the same offset.
set_io_pin_constraint -pin_names core_clk -region top:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names rx_clk -region bottom:[expr {$width / 4 - 1}]-[expr {$width / 4 + 1}]
set_io_pin_constraint -pin_names tx_clk -region bottom:[expr {3 * $width / 4 - 1}]-[expr {3 * $width / 4 + 1}]

# Put the receive tap, transmit and their resets on the south edge
set south [port_names {rx_data* rx_ctrl* rx_valid rx_lane_* rx_am_* rx_rst_n tx_data* tx_ctrl* tx_rst_n}]
set_io_pin_constraint -pin_names $south -region bottom:*

# Put the core side and scan on the north edge
set north [port_names {core_rst_n tod* rx_latency* events_enable port_clear eg_data* eg_ctrl* eg_write
    tx_fill_high tx_fill_low tx_up core_idle rx_drop its_ts* its_valid scan_clk test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $north -region top:*

puts "pins: [llength $south] south, [llength $north] north, three clock pins fixed"
