name,figure,value
edc_slice-base,bench_cycles,11433
edc_slice-base,bench_full_end_ns,129812
edc_slice-base,bench_full_start_ns,117400
edc_slice-base,bench_idle_end_ns,142522
edc_slice-base,bench_idle_start_ns,130110
edc_slice-base,bench_latency_cycles,8
edc_slice-base,bench_throughput_pct,100
edc_slice-base,cell_area_um2,563169
edc_slice-base,core_area_um2,2.87757e+06
edc_slice-base,die_area_um2,2.95184e+06
edc_slice-base,excepted_endpoints,12
edc_slice-base,exceptions,10
edc_slice-base,hold_slack_ns,0.106881
edc_slice-base,max_delays_ns,6
edc_slice-base,period_ns,12.412
edc_slice-base,power_mw,154.323
edc_slice-base,setup_slack_ns,0.198694
edc_slice-base,synth_cells,34738
edc_slice-base,timed_endpoints,46001
edc_slice-base,wire_length_um,3.96549e+06
edc_slice-final,bench_cycles,11565
edc_slice-final,bench_full_end_ns,131451
edc_slice-final,bench_full_start_ns,119039
edc_slice-final,bench_idle_end_ns,144161
edc_slice-final,bench_idle_start_ns,131749
edc_slice-final,bench_latency_cycles,8
edc_slice-final,bench_throughput_pct,100
edc_slice-final,cell_area_um2,614178
edc_slice-final,core_area_um2,2.87757e+06
edc_slice-final,die_area_um2,2.95184e+06
edc_slice-final,excepted_endpoints,14
edc_slice-final,exceptions,10
edc_slice-final,hold_slack_ns,0.116804
edc_slice-final,max_delays_ns,6
edc_slice-final,period_ns,12.412
edc_slice-final,power_mw,160.633
edc_slice-final,setup_slack_ns,0.185894
edc_slice-final,synth_cells,38760
edc_slice-final,timed_endpoints,47704
edc_slice-final,wire_length_um,4.42071e+06
