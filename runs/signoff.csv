name,figure,value
stw,bench_latency_cycles,2064
stw,bench_line_cycles,2080
stw,bench_output_cycles,2048
stw,bench_virus_end_ns,231832
stw,bench_virus_start_ns,81832.5
stw,cell_area_um2,646946
stw,core_area_um2,2.95384e+06
stw,die_area_um2,3.0304e+06
stw,excepted_endpoints,10400
stw,exceptions,17
stw,hold_slack_ns,0.051618
stw,max_delays_ns,7.5
stw,period_ns,7.5
stw,power_mw,54.5448
stw,setup_slack_ns,1.1578
stw,synth_cells,28451
stw,timed_endpoints,45112
stw,wire_length_um,3.1558e+06
stw150,bench_latency_cycles,2064
stw150,bench_line_cycles,2080
stw150,bench_output_cycles,2048
stw150,bench_virus_end_ns,211717
stw150,bench_virus_start_ns,78377.3
stw150,cell_area_um2,646946
stw150,core_area_um2,2.95384e+06
stw150,die_area_um2,3.0304e+06
stw150,excepted_endpoints,10400
stw150,exceptions,17
stw150,hold_slack_ns,0.051618
stw150,max_delays_ns,6.667
stw150,period_ns,6.667
stw150,power_mw,61.3366
stw150,setup_slack_ns,0.324805
stw150,synth_cells,28451
stw150,timed_endpoints,45112
stw150,wire_length_um,3.1558e+06
