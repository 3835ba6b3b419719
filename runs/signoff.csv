name,figure,value
scrb,bench_cycles,2501
scrb,bench_read_bits_per_cycle,512
scrb,bench_read_latency_cycles,9
scrb,bench_read_latency_ns,8.661
scrb,bench_workload_end_ns,2402.6
scrb,bench_workload_start_ns,206.3
scrb,cell_area_um2,16616.4
scrb,core_area_um2,53585
scrb,die_area_um2,54747.9
scrb,excepted_endpoints,2348
scrb,exceptions,27
scrb,hold_slack_ns,0.006572
scrb,max_delays_ns,1.9
scrb,period_ns,1
scrb,power_mw,101.726
scrb,setup_slack_ns,0.096029
scrb,synth_cells,82741
scrb,timed_endpoints,104012
scrb,wire_length_um,1.14768e+06
scrb_8800,bench_cycles,2521
scrb_8800,bench_read_bits_per_cycle,512
scrb_8800,bench_read_latency_cycles,9
scrb_8800,bench_read_latency_ns,7.741
scrb_8800,bench_workload_end_ns,2193.4
scrb_8800,bench_workload_start_ns,198.3
scrb_8800,cell_area_um2,16616.4
scrb_8800,core_area_um2,53585
scrb_8800,die_area_um2,54747.9
scrb_8800,excepted_endpoints,2348
scrb_8800,exceptions,27
scrb_8800,hold_slack_ns,0.006572
scrb_8800,max_delays_ns,1.9
scrb_8800,period_ns,0.909
scrb_8800,power_mw,111.767
scrb_8800,setup_slack_ns,0.030434
scrb_8800,synth_cells,82741
scrb_8800,timed_endpoints,104012
scrb_8800,wire_length_um,1.14768e+06
scrb_8800_eco,bench_cycles,2521
scrb_8800_eco,bench_read_bits_per_cycle,512
scrb_8800_eco,bench_read_latency_cycles,9
scrb_8800_eco,bench_read_latency_ns,7.741
scrb_8800_eco,bench_workload_end_ns,2193.4
scrb_8800_eco,bench_workload_start_ns,198.3
scrb_8800_eco,cell_area_um2,16616.4
scrb_8800_eco,core_area_um2,53585
scrb_8800_eco,die_area_um2,54747.9
scrb_8800_eco,excepted_endpoints,2348
scrb_8800_eco,exceptions,27
scrb_8800_eco,hold_slack_ns,0.006572
scrb_8800_eco,max_delays_ns,1.9
scrb_8800_eco,period_ns,0.909
scrb_8800_eco,power_mw,111.768
scrb_8800_eco,setup_slack_ns,-0.028001
scrb_8800_eco,synth_cells,82738
scrb_8800_eco,timed_endpoints,104012
scrb_8800_eco,wire_length_um,1.14782e+06
scrb_eco,bench_cycles,2501
scrb_eco,bench_read_bits_per_cycle,512
scrb_eco,bench_read_latency_cycles,9
scrb_eco,bench_read_latency_ns,8.661
scrb_eco,bench_workload_end_ns,2402.6
scrb_eco,bench_workload_start_ns,206.3
scrb_eco,cell_area_um2,16616.4
scrb_eco,core_area_um2,53585
scrb_eco,die_area_um2,54747.9
scrb_eco,excepted_endpoints,2348
scrb_eco,exceptions,27
scrb_eco,hold_slack_ns,0.006572
scrb_eco,max_delays_ns,1.9
scrb_eco,period_ns,1
scrb_eco,power_mw,101.726
scrb_eco,setup_slack_ns,0.062999
scrb_eco,synth_cells,82738
scrb_eco,timed_endpoints,104012
scrb_eco,wire_length_um,1.14782e+06
