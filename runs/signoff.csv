name,figure,value
stw,bench_latency_cycles,2064
stw,bench_line_cycles,2080
stw,bench_output_cycles,2048
stw,bench_virus_end_ns,231832
stw,bench_virus_start_ns,81832.5
stw,cell_area_um2,646351
stw,core_area_um2,2.95384e+06
stw,die_area_um2,3.0304e+06
stw,excepted_endpoints,10308
stw,exceptions,17
stw,hold_slack_ns,0.042114
stw,max_delays_ns,7.5
stw,period_ns,7.5
stw,power_mw,54.5415
stw,setup_slack_ns,0.179178
stw,synth_cells,28485
stw,timed_endpoints,44866
stw,wire_length_um,3.74733e+06
