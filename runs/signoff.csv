name,figure,value
stw,bench_latency_cycles,2064
stw,bench_line_cycles,2080
stw,bench_output_cycles,2048
stw,bench_virus_end_ns,230918
stw,bench_virus_start_ns,80917.5
stw,cell_area_um2,659972
stw,core_area_um2,2.95384e+06
stw,die_area_um2,3.0304e+06
stw,excepted_endpoints,9940
stw,exceptions,17
stw,hold_slack_ns,0.038099
stw,max_delays_ns,7.5
stw,period_ns,7.5
stw,power_mw,55.6058
stw,setup_slack_ns,0.659279
stw,synth_cells,29627
stw,timed_endpoints,44581
stw,wire_length_um,3.40249e+06
stw_offset,bench_latency_cycles,2064
stw_offset,bench_line_cycles,2080
stw_offset,bench_output_cycles,2048
stw_offset,bench_virus_end_ns,231832
stw_offset,bench_virus_start_ns,81832.5
stw_offset,cell_area_um2,672337
stw_offset,core_area_um2,2.95384e+06
stw_offset,die_area_um2,3.0304e+06
stw_offset,excepted_endpoints,10324
stw_offset,exceptions,17
stw_offset,hold_slack_ns,0.024381
stw_offset,max_delays_ns,7.5
stw_offset,period_ns,7.5
stw_offset,power_mw,55.9565
stw_offset,setup_slack_ns,0.312121
stw_offset,synth_cells,30266
stw_offset,timed_endpoints,45013
stw_offset,wire_length_um,3.64905e+06
