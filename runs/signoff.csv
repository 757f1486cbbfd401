name,figure,value
ganga_eq,bench_cycles,48195
ganga_eq,bench_cycles_per_symbol,36
ganga_eq,bench_mbist_cycles,5127
ganga_eq,bench_schedule_cycles,36
ganga_eq,bench_workload_from_ns,103903
ganga_eq,bench_workload_to_ns,243485
ganga_eq,cell_area_um2,1.09595e+06
ganga_eq,core_area_um2,2.82834e+06
ganga_eq,die_area_um2,2.90203e+06
ganga_eq,excepted_endpoints,12580
ganga_eq,exceptions,18
ganga_eq,hold_slack_ns,0.127241
ganga_eq,max_delays_ns,97.04
ganga_eq,period_ns,7.04
ganga_eq,power_mw,58.6089
ganga_eq,setup_slack_ns,0.222237
ganga_eq,symbol_rate_msps,3.94571
ganga_eq,synth_cells,61115
ganga_eq,throughput_slack_cycles,0
ganga_eq,timed_endpoints,78954
ganga_eq,wire_length_um,4.00693e+06
ganga_eq-lanes4,bench_cycles,48195
ganga_eq-lanes4,bench_cycles_per_symbol,36
ganga_eq-lanes4,bench_mbist_cycles,5127
ganga_eq-lanes4,bench_schedule_cycles,36
ganga_eq-lanes4,bench_workload_from_ns,103903
ganga_eq-lanes4,bench_workload_to_ns,243485
ganga_eq-lanes4,cell_area_um2,1.11733e+06
ganga_eq-lanes4,core_area_um2,2.82834e+06
ganga_eq-lanes4,die_area_um2,2.90203e+06
ganga_eq-lanes4,excepted_endpoints,11968
ganga_eq-lanes4,exceptions,18
ganga_eq-lanes4,hold_slack_ns,0.11453
ganga_eq-lanes4,max_delays_ns,97.04
ganga_eq-lanes4,period_ns,7.04
ganga_eq-lanes4,power_mw,68.1499
ganga_eq-lanes4,setup_slack_ns,0.188553
ganga_eq-lanes4,symbol_rate_msps,3.94571
ganga_eq-lanes4,synth_cells,53267
ganga_eq-lanes4,throughput_slack_cycles,0
ganga_eq-lanes4,timed_endpoints,80410
ganga_eq-lanes4,wire_length_um,3.704e+06
ganga_eq-lanes6,bench_cycles,42695
ganga_eq-lanes6,bench_cycles_per_symbol,26
ganga_eq-lanes6,bench_mbist_cycles,5127
ganga_eq-lanes6,bench_schedule_cycles,26
ganga_eq-lanes6,bench_workload_from_ns,103425
ganga_eq-lanes6,bench_workload_to_ns,204780
ganga_eq-lanes6,cell_area_um2,1.19875e+06
ganga_eq-lanes6,core_area_um2,2.82834e+06
ganga_eq-lanes6,die_area_um2,2.90203e+06
ganga_eq-lanes6,excepted_endpoints,11992
ganga_eq-lanes6,exceptions,18
ganga_eq-lanes6,hold_slack_ns,0.114816
ganga_eq-lanes6,max_delays_ns,97.04
ganga_eq-lanes6,period_ns,7.04
ganga_eq-lanes6,power_mw,87.7186
ganga_eq-lanes6,setup_slack_ns,0.178852
ganga_eq-lanes6,symbol_rate_msps,5.46329
ganga_eq-lanes6,synth_cells,58930
ganga_eq-lanes6,throughput_slack_cycles,0
ganga_eq-lanes6,timed_endpoints,83722
ganga_eq-lanes6,wire_length_um,4.01133e+06
ganga_eq-lanes8,bench_cycles,39916
ganga_eq-lanes8,bench_cycles_per_symbol,20
ganga_eq-lanes8,bench_mbist_cycles,5127
ganga_eq-lanes8,bench_schedule_cycles,20
ganga_eq-lanes8,bench_workload_from_ns,103150
ganga_eq-lanes8,bench_workload_to_ns,181569
ganga_eq-lanes8,cell_area_um2,1.30691e+06
ganga_eq-lanes8,core_area_um2,2.98597e+06
ganga_eq-lanes8,die_area_um2,3.06166e+06
ganga_eq-lanes8,excepted_endpoints,12016
ganga_eq-lanes8,exceptions,18
ganga_eq-lanes8,hold_slack_ns,0.113859
ganga_eq-lanes8,max_delays_ns,97.04
ganga_eq-lanes8,period_ns,7.04
ganga_eq-lanes8,power_mw,105.938
ganga_eq-lanes8,setup_slack_ns,0.398388
ganga_eq-lanes8,symbol_rate_msps,7.10227
ganga_eq-lanes8,synth_cells,65022
ganga_eq-lanes8,throughput_slack_cycles,0
ganga_eq-lanes8,timed_endpoints,88094
ganga_eq-lanes8,wire_length_um,4.69921e+06
ganga_eq_eco-lanes4,bench_cycles,48195
ganga_eq_eco-lanes4,bench_cycles_per_symbol,36
ganga_eq_eco-lanes4,bench_mbist_cycles,5127
ganga_eq_eco-lanes4,bench_schedule_cycles,36
ganga_eq_eco-lanes4,bench_workload_from_ns,103903
ganga_eq_eco-lanes4,bench_workload_to_ns,243485
ganga_eq_eco-lanes4,cell_area_um2,1.0377e+06
ganga_eq_eco-lanes4,core_area_um2,2.82834e+06
ganga_eq_eco-lanes4,die_area_um2,2.90203e+06
ganga_eq_eco-lanes4,excepted_endpoints,12136
ganga_eq_eco-lanes4,exceptions,18
ganga_eq_eco-lanes4,hold_slack_ns,0.115547
ganga_eq_eco-lanes4,max_delays_ns,97.04
ganga_eq_eco-lanes4,period_ns,7.04
ganga_eq_eco-lanes4,power_mw,34.2844
ganga_eq_eco-lanes4,setup_slack_ns,0.176296
ganga_eq_eco-lanes4,symbol_rate_msps,3.94571
ganga_eq_eco-lanes4,synth_cells,51980
ganga_eq_eco-lanes4,throughput_slack_cycles,0
ganga_eq_eco-lanes4,timed_endpoints,75922
ganga_eq_eco-lanes4,wire_length_um,3.41888e+06
ganga_eq_eco-lanes6,bench_cycles,42695
ganga_eq_eco-lanes6,bench_cycles_per_symbol,26
ganga_eq_eco-lanes6,bench_mbist_cycles,5127
ganga_eq_eco-lanes6,bench_schedule_cycles,26
ganga_eq_eco-lanes6,bench_workload_from_ns,103425
ganga_eq_eco-lanes6,bench_workload_to_ns,204780
ganga_eq_eco-lanes6,cell_area_um2,1.14637e+06
ganga_eq_eco-lanes6,core_area_um2,2.82834e+06
ganga_eq_eco-lanes6,die_area_um2,2.90203e+06
ganga_eq_eco-lanes6,excepted_endpoints,12152
ganga_eq_eco-lanes6,exceptions,18
ganga_eq_eco-lanes6,hold_slack_ns,0.115892
ganga_eq_eco-lanes6,max_delays_ns,97.04
ganga_eq_eco-lanes6,period_ns,7.04
ganga_eq_eco-lanes6,power_mw,35.9579
ganga_eq_eco-lanes6,setup_slack_ns,0.313189
ganga_eq_eco-lanes6,symbol_rate_msps,5.46329
ganga_eq_eco-lanes6,synth_cells,58023
ganga_eq_eco-lanes6,throughput_slack_cycles,0
ganga_eq_eco-lanes6,timed_endpoints,79402
ganga_eq_eco-lanes6,wire_length_um,3.82127e+06
ganga_eq_hold-lanes4,bench_cycles,48195
ganga_eq_hold-lanes4,bench_cycles_per_symbol,36
ganga_eq_hold-lanes4,bench_mbist_cycles,5127
ganga_eq_hold-lanes4,bench_schedule_cycles,36
ganga_eq_hold-lanes4,bench_workload_from_ns,103903
ganga_eq_hold-lanes4,bench_workload_to_ns,243485
ganga_eq_hold-lanes4,cell_area_um2,1.0377e+06
ganga_eq_hold-lanes4,core_area_um2,2.82834e+06
ganga_eq_hold-lanes4,die_area_um2,2.90203e+06
ganga_eq_hold-lanes4,excepted_endpoints,11940
ganga_eq_hold-lanes4,exceptions,18
ganga_eq_hold-lanes4,hold_slack_ns,0.115547
ganga_eq_hold-lanes4,max_delays_ns,97.04
ganga_eq_hold-lanes4,period_ns,7.04
ganga_eq_hold-lanes4,power_mw,34.2844
ganga_eq_hold-lanes4,setup_slack_ns,0.176306
ganga_eq_hold-lanes4,symbol_rate_msps,3.94571
ganga_eq_hold-lanes4,synth_cells,51764
ganga_eq_hold-lanes4,throughput_slack_cycles,0
ganga_eq_hold-lanes4,timed_endpoints,75726
ganga_eq_hold-lanes4,wire_length_um,3.41889e+06
ganga_eq_hold-lanes6,bench_cycles,42695
ganga_eq_hold-lanes6,bench_cycles_per_symbol,26
ganga_eq_hold-lanes6,bench_mbist_cycles,5127
ganga_eq_hold-lanes6,bench_schedule_cycles,26
ganga_eq_hold-lanes6,bench_workload_from_ns,103425
ganga_eq_hold-lanes6,bench_workload_to_ns,204780
ganga_eq_hold-lanes6,cell_area_um2,1.14637e+06
ganga_eq_hold-lanes6,core_area_um2,2.82834e+06
ganga_eq_hold-lanes6,die_area_um2,2.90203e+06
ganga_eq_hold-lanes6,excepted_endpoints,11956
ganga_eq_hold-lanes6,exceptions,18
ganga_eq_hold-lanes6,hold_slack_ns,0.115892
ganga_eq_hold-lanes6,max_delays_ns,97.04
ganga_eq_hold-lanes6,period_ns,7.04
ganga_eq_hold-lanes6,power_mw,35.958
ganga_eq_hold-lanes6,setup_slack_ns,0.313178
ganga_eq_hold-lanes6,symbol_rate_msps,5.46329
ganga_eq_hold-lanes6,synth_cells,58082
ganga_eq_hold-lanes6,throughput_slack_cycles,0
ganga_eq_hold-lanes6,timed_endpoints,79206
ganga_eq_hold-lanes6,wire_length_um,3.82127e+06
ganga_eq_hold-lanes8,bench_cycles,39916
ganga_eq_hold-lanes8,bench_cycles_per_symbol,20
ganga_eq_hold-lanes8,bench_mbist_cycles,5127
ganga_eq_hold-lanes8,bench_schedule_cycles,20
ganga_eq_hold-lanes8,bench_workload_from_ns,103150
ganga_eq_hold-lanes8,bench_workload_to_ns,181569
ganga_eq_hold-lanes8,cell_area_um2,1.25443e+06
ganga_eq_hold-lanes8,core_area_um2,2.98597e+06
ganga_eq_hold-lanes8,die_area_um2,3.06166e+06
ganga_eq_hold-lanes8,excepted_endpoints,11964
ganga_eq_hold-lanes8,exceptions,18
ganga_eq_hold-lanes8,hold_slack_ns,0.115348
ganga_eq_hold-lanes8,max_delays_ns,97.04
ganga_eq_hold-lanes8,period_ns,7.04
ganga_eq_hold-lanes8,power_mw,35.2981
ganga_eq_hold-lanes8,setup_slack_ns,0.342365
ganga_eq_hold-lanes8,symbol_rate_msps,7.10227
ganga_eq_hold-lanes8,synth_cells,64305
ganga_eq_hold-lanes8,throughput_slack_cycles,0
ganga_eq_hold-lanes8,timed_endpoints,82730
ganga_eq_hold-lanes8,wire_length_um,4.32252e+06
