name,figure,value
tsu,bench_port_bits_per_cycle,100
tsu,cell_area_um2,14249.7
tsu,core_area_um2,47686.2
tsu,die_area_um2,48692.6
tsu,excepted_endpoints,40
tsu,exceptions,11
tsu,hold_slack_ns,0.000383
tsu,max_delays_ns,1
tsu,period_ns,1
tsu,power_mw,157.871
tsu,setup_slack_ns,0.013236
tsu,synth_cells,88149
tsu,timed_endpoints,73755
tsu,wire_length_um,657079
tsu_port,bench_port_bits_per_cycle,100
tsu_port,cell_area_um2,2547.4
tsu_port,core_area_um2,4152.88
tsu_port,die_area_um2,4437.6
tsu_port,excepted_endpoints,376
tsu_port,exceptions,11
tsu_port,hold_slack_ns,0.008499
tsu_port,max_delays_ns,1.9
tsu_port,period_ns,1
tsu_port,power_mw,9.87047
tsu_port,setup_slack_ns,0.059416
tsu_port,synth_cells,14320
tsu_port,timed_endpoints,14542
tsu_port,wire_length_um,70656.1
