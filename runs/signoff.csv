name,figure,value
tsu,bench_port_bits_per_cycle,100
tsu,cell_area_um2,14262.3
tsu,core_area_um2,47016.9
tsu,die_area_um2,48018.6
tsu,excepted_endpoints,40
tsu,exceptions,11
tsu,hold_slack_ns,0.005459
tsu,max_delays_ns,1
tsu,period_ns,1
tsu,power_mw,157.863
tsu,setup_slack_ns,0.00712
tsu,synth_cells,88149
tsu,timed_endpoints,73755
tsu,wire_length_um,660177
tsu_port,bench_port_bits_per_cycle,100
tsu_port,cell_area_um2,2552.65
tsu_port,core_area_um2,3997.63
tsu_port,die_area_um2,4277.68
tsu_port,excepted_endpoints,376
tsu_port,exceptions,11
tsu_port,hold_slack_ns,0.007415
tsu_port,max_delays_ns,1.9
tsu_port,period_ns,1
tsu_port,power_mw,9.88343
tsu_port,setup_slack_ns,0.057049
tsu_port,synth_cells,14320
tsu_port,timed_endpoints,14542
tsu_port,wire_length_um,70564.6
