name,figure,value
bank_group,bench_accesses_per_kcycle,2841
bank_group,bench_peak_accesses_per_kcycle,3000
bank_group,bench_read_latency_cycles,6
bank_group,cell_area_um2,2214.1
bank_group,core_area_um2,14055.8
bank_group,die_area_um2,14253.2
bank_group,excepted_endpoints,0
bank_group,exceptions,4
bank_group,hold_slack_ns,0.020491
bank_group,period_ns,1.111
bank_group,power_mw,31.7922
bank_group,setup_slack_ns,0.051094
bank_group,synth_cells,14983
bank_group,timed_endpoints,8248
bank_group,wire_length_um,149808
gossamer,bench_accesses_per_kcycle,2841
gossamer,bench_peak_accesses_per_kcycle,3000
gossamer,bench_read_latency_cycles,6
gossamer,cell_area_um2,7534.17
gossamer,core_area_um2,89669.1
gossamer,die_area_um2,90348.4
gossamer,excepted_endpoints,1676
gossamer,exceptions,16
gossamer,hold_slack_ns,-0.035243
gossamer,max_delays_ns,1.111
gossamer,period_ns,1.111
gossamer,power_mw,161.283
gossamer,setup_slack_ns,-0.224918
gossamer,synth_cells,42511
gossamer,timed_endpoints,35170
gossamer,wire_length_um,866207
gossamer_eco,bench_accesses_per_kcycle,2841
gossamer_eco,bench_peak_accesses_per_kcycle,3000
gossamer_eco,bench_read_latency_cycles,6
gossamer_eco,cell_area_um2,7545.14
gossamer_eco,core_area_um2,89669.1
gossamer_eco,die_area_um2,90348.4
gossamer_eco,eco_cells,116
gossamer_eco,excepted_endpoints,1676
gossamer_eco,exceptions,16
gossamer_eco,hold_slack_ns,-0.037053
gossamer_eco,max_delays_ns,1.111
gossamer_eco,period_ns,1.111
gossamer_eco,power_mw,161.271
gossamer_eco,setup_slack_ns,-0.277082
gossamer_eco,synth_cells,42622
gossamer_eco,timed_endpoints,35174
gossamer_eco,wire_length_um,867833
