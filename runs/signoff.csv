name,figure,value
scrb,bench_cycles,2501
scrb,bench_read_bits_per_cycle,512
scrb,bench_read_latency_cycles,9
scrb,bench_read_latency_ns,8.661
scrb,bench_workload_end_ns,2402.6
scrb,bench_workload_start_ns,206.3
scrb,cell_area_um2,16709.8
scrb,core_area_um2,53585
scrb,die_area_um2,54747.9
scrb,excepted_endpoints,2340
scrb,exceptions,27
scrb,hold_slack_ns,0.005974
scrb,max_delays_ns,1.9
scrb,period_ns,1
scrb,power_mw,101.834
scrb,setup_slack_ns,0.06988
scrb,synth_cells,83099
scrb,timed_endpoints,104580
scrb,wire_length_um,1.13345e+06
scrb_8800,bench_cycles,2521
scrb_8800,bench_read_bits_per_cycle,512
scrb_8800,bench_read_latency_cycles,9
scrb_8800,bench_read_latency_ns,7.741
scrb_8800,bench_workload_end_ns,2193.4
scrb_8800,bench_workload_start_ns,198.3
scrb_8800,cell_area_um2,16709.8
scrb_8800,core_area_um2,53585
scrb_8800,die_area_um2,54747.9
scrb_8800,excepted_endpoints,2340
scrb_8800,exceptions,27
scrb_8800,hold_slack_ns,0.005974
scrb_8800,max_delays_ns,1.9
scrb_8800,period_ns,0.909
scrb_8800,power_mw,111.891
scrb_8800,setup_slack_ns,0.040098
scrb_8800,synth_cells,83099
scrb_8800,timed_endpoints,104580
scrb_8800,wire_length_um,1.13345e+06
