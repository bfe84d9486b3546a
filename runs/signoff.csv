name,figure,value
tsu,bench_port_bits_per_cycle,100
tsu,cell_area_um2,14250
tsu,core_area_um2,47686.2
tsu,die_area_um2,48692.6
tsu,excepted_endpoints,40
tsu,exceptions,11
tsu,hold_slack_ns,0.002494
tsu,max_delays_ns,1
tsu,period_ns,1
tsu,power_mw,158.823
tsu,setup_slack_ns,0.030117
tsu,synth_cells,88149
tsu,timed_endpoints,73755
tsu,wire_length_um,658493
tsu_port,bench_port_bits_per_cycle,100
tsu_port,cell_area_um2,2672.91
tsu_port,core_area_um2,4152.88
tsu_port,die_area_um2,4437.6
tsu_port,excepted_endpoints,376
tsu_port,exceptions,11
tsu_port,hold_slack_ns,0.0068
tsu_port,max_delays_ns,1.9
tsu_port,period_ns,1
tsu_port,power_mw,10.0997
tsu_port,setup_slack_ns,0.05701
tsu_port,synth_cells,16091
tsu_port,timed_endpoints,14554
tsu_port,wire_length_um,73529.9
