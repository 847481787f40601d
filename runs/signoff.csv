name,figure,value
dba,bench_accepted_requests_per_kcycle,1000
dba,bench_close_latency_cycles,11
dba,bench_placed_bursts_per_kcycle,1000
dba,cell_area_um2,21856.4
dba,core_area_um2,50577.4
dba,die_area_um2,51581.1
dba,excepted_endpoints,354
dba,exceptions,18
dba,hold_slack_ns,0.005693
dba,max_delays_ns,16.25
dba,period_ns,1.25
dba,power_mw,55.7213
dba,setup_slack_ns,0.051043
dba,synth_cells,90028
dba,timed_endpoints,147253
dba,wire_length_um,838069
dba2,bench_accepted_requests_per_kcycle,1000
dba2,bench_close_latency_cycles,11
dba2,bench_placed_bursts_per_kcycle,1000
dba2,cell_area_um2,10230.7
dba2,core_area_um2,31357.5
dba2,die_area_um2,32148.9
dba2,excepted_endpoints,354
dba2,exceptions,18
dba2,hold_slack_ns,0.008143
dba2,max_delays_ns,16.25
dba2,period_ns,1.25
dba2,power_mw,43.3426
dba2,setup_slack_ns,0.051661
dba2,synth_cells,52744
dba2,timed_endpoints,60187
dba2,wire_length_um,396511
dba2_900,bench_accepted_requests_per_kcycle,1000
dba2_900,bench_close_latency_cycles,11
dba2_900,bench_placed_bursts_per_kcycle,1000
dba2_900,cell_area_um2,10173.6
dba2_900,core_area_um2,31357.5
dba2_900,die_area_um2,32148.9
dba2_900,excepted_endpoints,368
dba2_900,exceptions,18
dba2_900,hold_slack_ns,0.006488
dba2_900,max_delays_ns,16.111
dba2_900,period_ns,1.111
dba2_900,power_mw,47.8344
dba2_900,setup_slack_ns,0.039562
dba2_900,synth_cells,52391
dba2_900,timed_endpoints,60225
dba2_900,wire_length_um,394701
dba2_eco,bench_accepted_requests_per_kcycle,1000
dba2_eco,bench_close_latency_cycles,11
dba2_eco,bench_placed_bursts_per_kcycle,1000
dba2_eco,cell_area_um2,10230.7
dba2_eco,core_area_um2,31357.5
dba2_eco,die_area_um2,32148.9
dba2_eco,excepted_endpoints,364
dba2_eco,exceptions,18
dba2_eco,hold_slack_ns,0.008143
dba2_eco,max_delays_ns,16.25
dba2_eco,period_ns,1.25
dba2_eco,power_mw,43.3389
dba2_eco,setup_slack_ns,0.051661
dba2_eco,synth_cells,52115
dba2_eco,timed_endpoints,60214
dba2_eco,wire_length_um,397877
dba2_low_power,bench_accepted_requests_per_kcycle,1000
dba2_low_power,bench_close_latency_cycles,11
dba2_low_power,bench_placed_bursts_per_kcycle,1000
dba2_low_power,cell_area_um2,10165.7
dba2_low_power,core_area_um2,31357.5
dba2_low_power,die_area_um2,32148.9
dba2_low_power,excepted_endpoints,368
dba2_low_power,exceptions,18
dba2_low_power,hold_slack_ns,0.007486
dba2_low_power,macro_liberty_power_mw,4.33126
dba2_low_power,max_delays_ns,16.25
dba2_low_power,period_ns,1.25
dba2_low_power,power_mw,38.8262
dba2_low_power,setup_slack_ns,0.033761
dba2_low_power,standard_cell_power_mw,2.49493
dba2_low_power,synth_cells,52243
dba2_low_power,timed_endpoints,60293
dba2_low_power,wire_length_um,391420
dba_eco,bench_accepted_requests_per_kcycle,1000
dba_eco,bench_close_latency_cycles,11
dba_eco,bench_placed_bursts_per_kcycle,1000
dba_eco,cell_area_um2,21856.4
dba_eco,core_area_um2,50577.4
dba_eco,die_area_um2,51581.1
dba_eco,excepted_endpoints,354
dba_eco,exceptions,18
dba_eco,hold_slack_ns,0.005829
dba_eco,max_delays_ns,16.25
dba_eco,period_ns,1.25
dba_eco,power_mw,55.7213
dba_eco,setup_slack_ns,0.053587
dba_eco,synth_cells,89862
dba_eco,timed_endpoints,147253
dba_eco,wire_length_um,838257
