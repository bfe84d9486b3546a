# tsu_port shift constraints

source /opt/signoff/sdc.tcl

# Scan clock
# The top's root mux puts scan_clk on the core_clk pin as well, so one clock
# is defined on both ports.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode controls
# Shift holds both test controls high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every port, 2 ns of the scan period outside
set inputs [get_ports {scan_in* core_rst_n tod* rx_latency* events_enable port_clear eg_data* eg_ctrl* eg_write
    rx_data* rx_ctrl* rx_valid rx_lane_* rx_am_*}]
set outputs [get_ports {scan_out* tx_fill_high tx_fill_low tx_up core_idle rx_drop its_ts* its_valid tx_data* tx_ctrl*}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Asynchronous resets
# The reset synchronizers run on scan_clk here and test_mode holds their
# outputs inactive, so only the wire to their flops is bounded. Hold has no
# meaning for an asynchronous input.
set_input_delay -clock scan_clk 0 [get_ports {rx_rst_n tx_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}]
