# tsu_port functional constraints

# The flow reads this file with TSU_FLOW=1. It then adds scan_clk and leaves
# test_mode and scan_en free, so that one session repairs both modes.
set flow [expr {[info exists ::env(TSU_FLOW)] && $::env(TSU_FLOW)}]
set view [expr {[info exists ::env(TSU_VIEW)] && $::env(TSU_VIEW)}]

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk -period 1279.8 [get_ports rx_clk]
create_clock -name tx_clk -period 1280 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk tx_clk}]

# Scan clock in the flow
# In shift the top's root mux puts scan_clk on the core_clk pin too. The muxes
# pass either scan_clk or the functional clocks, never both. Timing views
# (TSU_VIEW=1) define it on scan_clk alone, because write_timing_model would
# otherwise credit the rx and tx registers' shift clock to the core_clk pin.
if {$flow} {
    set scan_sources [get_ports {scan_clk core_clk}]
    if {$view} {
        set scan_sources [get_ports scan_clk]
    }
    create_clock -name scan_clk -period 10000 -add $scan_sources
    set_clock_uncertainty -setup 30 [get_clocks scan_clk]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk]
    set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
        -group [get_clocks {core_clk rx_clk tx_clk}]
}

# Mode controls
# Functional mode holds both test controls low.
if {!$flow} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Timing views are written without a driving cell, because write_timing_model
# would add the driver's delay to every clock pin arc.
if {!$view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Core-side interface, 60% of the period outside
set core_inputs [get_ports {core_rst_n tod* rx_latency* events_enable port_clear eg_data* eg_ctrl* eg_write}]
set core_outputs [get_ports {tx_fill_high tx_fill_low tx_up core_idle rx_drop its_ts* its_valid}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 600 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 600 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Receive tap
# The top has no register on an rx clock, so its rx budgets count from the
# clock edge at the port. These inputs are timed against the rx_clk pin too,
# so that hold repair here covers the partition's own insertion delay.
set rx_inputs [get_ports {rx_data* rx_ctrl* rx_valid rx_lane_* rx_am_*}]
set_input_delay -clock rx_clk -max 768 $rx_inputs
set_input_delay -clock rx_clk -min 0 $rx_inputs

# Transmit
set tx_outputs [get_ports {tx_data* tx_ctrl*}]
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 768 $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs

# Scan ports
# In the flow every scan port gets its shift budget. In func scan_in is held
# at 0, since it reaches only the SI pins of the first flops, which scan_en = 0
# deselects.
if {$flow} {
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 2000 [get_ports {scan_in* scan_en}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
    set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
    set_case_analysis 0 [get_ports scan_in*]
}

# Asynchronous resets
# rx_rst_n and tx_rst_n assert at once and are released through their own
# reset synchronizers, so only the wire to those flops is bounded, to one core
# period. The input delay only names the domain, and hold has no meaning for
# an input that is asynchronous to it.
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_input_delay -clock tx_clk 0 [get_ports tx_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}]

# Crossings between core_clk, rx_clk and tx_clk
# Every crossing is a Gray pointer, a FIFO word qualified by a pointer, or a
# flag through tsu_sync. The bound is the shorter of the two periods (1000 ps)
# less 100 ps of skew between the flops that launch one pointer, so a pointer
# that changes every core cycle is never captured between two of its values
# and a word always settles before the pointer that qualifies it. The same
# bound serves both directions. Hold is meaningless between asynchronous clocks.
foreach {from to} {rx_clk core_clk core_clk rx_clk core_clk tx_clk tx_clk core_clk} {
    set_max_delay 900 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
