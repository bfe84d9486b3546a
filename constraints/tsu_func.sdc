# tsu functional constraints

# The flow reads this file with TSU_FLOW=1. It then adds scan_clk and leaves
# test_mode and scan_en free, so that one session repairs both modes.
set flow [expr {[info exists ::env(TSU_FLOW)] && $::env(TSU_FLOW)}]
set view [expr {[info exists ::env(TSU_VIEW)] && $::env(TSU_VIEW)}]

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach port {0 1 2 3} {
    create_clock -name rx_clk$port -period 1279.8 [get_ports rx_clk$port]
}
create_clock -name tx_clk -period 1280 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks {rx_clk* tx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk* tx_clk}]

# Scan clock in the flow
# The root mux and the partitions' muxes pass either scan_clk or the
# functional clocks, never both.
if {$flow} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 30 [get_clocks scan_clk]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk]
    set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
        -group [get_clocks {core_clk rx_clk* tx_clk}]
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

# Slew target of the flow's repair
# The flow repairs slew to 256 ps, 80% of the cells' 320 ps limit. Without it,
# repair_design left INVx1 drivers of partition inputs at up to 282 ps after
# global routing, which extraction took over the limit.
if {$flow} {
    set_max_transition 256 [current_design]
}

# Derates
# The delay buffer macro has only a typical view, so it gets 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Switch egress
set outside [at_mean_arrival core_clk]
set egress_inputs [get_ports {eg*_data* eg*_ctrl* eg*_ts* eg*_valid}]
set_input_delay {*}$outside -max 500 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 450 [get_ports eg*_ready]
set_output_delay {*}$outside -min 0 [get_ports eg*_ready]

# Ingress timestamps
set_output_delay {*}$outside -max 450 [get_ports its*]
set_output_delay {*}$outside -min 0 [get_ports its*]

# Time apply
set_input_delay {*}$outside -max 500 [get_ports tod_sync]
set_input_delay {*}$outside -min 0 [get_ports tod_sync]

# Receive taps
foreach port {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$port]
    set_input_delay {*}$outside -max 510 [get_ports rx${port}_*]
    set_input_delay {*}$outside -min 0 [get_ports rx${port}_*]
}

# Transmit
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 510 [get_ports {tx?_data* tx?_ctrl*}]
set_output_delay {*}$outside -min 0 [get_ports {tx?_data* tx?_ctrl*}]

# Scan ports
# In the flow every scan port gets its shift budget. In func scan_in is held
# at 0, since it reaches only the SI pins of the first flops, which scan_en = 0
# deselects, and scan_clk is stopped.
if {$flow} {
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 2000 [get_ports {scan_in* scan_en}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
    set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
    set_case_analysis 0 [get_ports {scan_in* scan_clk}]
}

# Shift budgets on the functional ports
# Shift mode gives every port 2 ns of the scan period outside. They are added
# beside the functional budgets, so that hold repair also sees the shift
# paths from the ports (r19: eg0_valid to in_data[25] at FF), which scan_clk's
# exclusive group would otherwise leave untimed in the flow. Timing views
# leave them out, since the shift view has its own constraints.
if {$flow && !$view} {
    set shift_inputs [get_ports {eg*_data* eg*_ctrl* eg*_ts* eg*_valid tod_sync rx?_*}]
    set shift_outputs [get_ports {eg*_ready its* tx?_data* tx?_ctrl*}]
    set_input_delay {*}$outside -max 2000 -add_delay $shift_inputs
    set_input_delay {*}$outside -min 0 -add_delay $shift_inputs
    set_output_delay {*}$outside -max 2000 -add_delay $shift_outputs
    set_output_delay {*}$outside -min 0 -add_delay $shift_outputs
}

# Partition scan outputs
# Each partition ANDs its scan_out with test_mode, so they are 0 in func. The
# partition's Liberty view cannot show that, so it is stated here.
if {!$flow} {
    set partitions [get_cells -filter "ref_name == tsu_port" *]
    set_case_analysis 0 [get_pins -of_objects $partitions -filter "name =~ scan_out*"]
}

# Asynchronous resets
# Each reset asserts at once and is released through a reset synchronizer of
# its own domain, so only the wire to those flops is bounded, to one core
# period. The input delay only names the domain, and hold has no meaning for
# an input that is asynchronous to it.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
foreach port {0 1 2 3} {
    set_input_delay -clock rx_clk$port 0 [get_ports rx_rst_n$port]
}
set_input_delay -clock tx_clk 0 [get_ports tx_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n* tx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n* tx_rst_n}]
