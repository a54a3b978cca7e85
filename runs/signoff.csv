name,figure,value
lpcb,bench_command_latency_cycles,6
lpcb,bench_read_cycles_per_line,2
lpcb,bench_tag_bound_read_cycles_per_line,2.753
lpcb,bench_write_cycles_per_line,2
lpcb,cell_area_um2,10463.8
lpcb,core_area_um2,32141.3
lpcb,die_area_um2,32920.5
lpcb,excepted_endpoints,3484
lpcb,exceptions,16
lpcb,hold_slack_ns,0.007217
lpcb,max_delays_ns,1.176
lpcb,period_ns,1.176
lpcb,setup_slack_ns,0.012046
lpcb,synth_cells,53877
lpcb,timed_endpoints,59148
lpcb,wire_length_um,627771
lpcb_eco,bench_command_latency_cycles,6
lpcb_eco,bench_read_cycles_per_line,2
lpcb_eco,bench_tag_bound_read_cycles_per_line,2.753
lpcb_eco,bench_write_cycles_per_line,2
lpcb_eco,cell_area_um2,10467.9
lpcb_eco,core_area_um2,32141.3
lpcb_eco,die_area_um2,32920.5
lpcb_eco,excepted_endpoints,3486
lpcb_eco,exceptions,16
lpcb_eco,hold_slack_ns,0.010016
lpcb_eco,max_delays_ns,1.176
lpcb_eco,period_ns,1.176
lpcb_eco,setup_slack_ns,0.010599
lpcb_eco,synth_cells,54517
lpcb_eco,timed_endpoints,59152
lpcb_eco,wire_length_um,632262
