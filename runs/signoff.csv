name,figure,value
crosspoint,bench_column_latency_cycles,9
crosspoint,bench_port_gbps,128
crosspoint,bench_row_latency_cycles,8
crosspoint,cell_area_um2,5929.31
crosspoint,core_area_um2,16515.2
crosspoint,die_area_um2,16666.7
crosspoint,excepted_endpoints,5516
crosspoint,exceptions,15
crosspoint,hold_slack_ns,0.004654
crosspoint,max_delays_ns,1
crosspoint,period_ns,1
crosspoint,power_mw,92.5456
crosspoint,setup_slack_ns,0.011435
crosspoint,synth_cells,33239
crosspoint,timed_endpoints,54172
crosspoint,wire_length_um,296820
region,bench_column_latency_cycles,9
region,bench_port_gbps,128
region,bench_row_latency_cycles,8
region,cell_area_um2,1946.88
region,core_area_um2,87386.5
region,die_area_um2,87721.9
region,excepted_endpoints,390
region,exceptions,14
region,hold_slack_ns,0.007698
region,max_delays_ns,1
region,period_ns,1
region,power_mw,384.482
region,setup_slack_ns,0.054061
region,synth_cells,7113
region,timed_endpoints,20894
region,wire_length_um,107784
