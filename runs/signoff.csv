name,figure,value
scrb,bench_cycles,2501
scrb,bench_read_bits_per_cycle,512
scrb,bench_read_latency_cycles,9
scrb,bench_read_latency_ns,8.661
scrb,bench_workload_end_ns,2402.6
scrb,bench_workload_start_ns,206.3
scrb,cell_area_um2,16689.2
scrb,core_area_um2,53585
scrb,die_area_um2,54747.9
scrb,excepted_endpoints,2342
scrb,exceptions,27
scrb,hold_slack_ns,0.006462
scrb,max_delays_ns,1.9
scrb,period_ns,1
scrb,power_mw,101.453
scrb,setup_slack_ns,0.050419
scrb,synth_cells,83464
scrb,timed_endpoints,104006
scrb,wire_length_um,1.15589e+06
