name,figure,value
lpcb,bench_command_latency_cycles,6
lpcb,bench_read_cycles_per_line,2
lpcb,bench_tag_bound_read_cycles_per_line,2.753
lpcb,bench_write_cycles_per_line,2
lpcb,cell_area_um2,10701.7
lpcb,core_area_um2,32141.3
lpcb,die_area_um2,32920.5
lpcb,excepted_endpoints,3532
lpcb,exceptions,16
lpcb,hold_slack_ns,0.010008
lpcb,max_delays_ns,1.176
lpcb,period_ns,1.176
lpcb,power_mw,104.648
lpcb,setup_slack_ns,0.008885
lpcb,synth_cells,55776
lpcb,timed_endpoints,60538
lpcb,wire_length_um,652636
lpcb_eco,bench_command_latency_cycles,6
lpcb_eco,bench_line_halves_stream_delay_10_commands_per_cycle,0.468
lpcb_eco,bench_line_halves_stream_delay_9_commands_per_cycle,0.5
lpcb_eco,bench_pr_wr_mem_stream_delay_3_commands_per_cycle,1
lpcb_eco,bench_pr_wr_mem_stream_delay_6_commands_per_cycle,0.727
lpcb_eco,bench_read_cycles_per_line,2
lpcb_eco,bench_tag_bound_read_cycles_per_line,2.753
lpcb_eco,bench_write_cycles_per_line,2
lpcb_eco,bench_write_mem_be_stream_delay_10_commands_per_cycle,0.491
lpcb_eco,cell_area_um2,10729.5
lpcb_eco,core_area_um2,32141.3
lpcb_eco,die_area_um2,32920.5
lpcb_eco,excepted_endpoints,3534
lpcb_eco,exceptions,16
lpcb_eco,hold_slack_ns,0.008799
lpcb_eco,max_delays_ns,1.176
lpcb_eco,period_ns,1.176
lpcb_eco,power_mw,104.787
lpcb_eco,setup_slack_ns,0.012997
lpcb_eco,synth_cells,56090
lpcb_eco,timed_endpoints,60542
lpcb_eco,wire_length_um,660718
