# tsu shift constraints

source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode controls
# Shift holds both test controls high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Functional clocks
# Every mux selects scan_clk in shift, and the functional clocks are stopped.
# The partitions' own muxes are hidden in their Liberty view, so their rx_clk
# and tx_clk pins would otherwise look like unclocked register clocks.
set_case_analysis 0 [get_ports {core_clk rx_clk* tx_clk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
# The delay buffer macro has only a typical view, so it gets 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Every port, 2 ns of the scan period outside
set inputs [get_ports {scan_in* eg*_data* eg*_ctrl* eg*_ts* eg*_valid tod_sync rx?_*}]
set outputs [get_ports {scan_out* eg*_ready its* tx?_data* tx?_ctrl*}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Asynchronous resets
# The reset synchronizers run on scan_clk here and test_mode holds their
# outputs inactive, so only the wire to their flops is bounded. Hold has no
# meaning for an asynchronous input.
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n rx_rst_n* tx_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n* tx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n* tx_rst_n}]
