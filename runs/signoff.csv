name,figure,value
psc_port,bench_egress_rate,1
psc_port,bench_grant_latency,3
psc_port,bench_grant_rate,1
psc_port,bench_ingress_rate,1
psc_port,bench_wake_latency,9
psc_port,cell_area_um2,5874.24
psc_port,core_area_um2,17534.3
psc_port,die_area_um2,18769.7
psc_port,excepted_endpoints,0
psc_port,exceptions,1
psc_port,hold_slack_ns,0.01949
psc_port,period_ns,1.2987
psc_port,power_mw,26.8998
psc_port,setup_slack_ns,0.151782
psc_port,synth_cells,37551
psc_port,timed_endpoints,25102
psc_port,wire_length_um,332187
psc_port_128,bench_egress_rate,1
psc_port_128,bench_grant_latency,3
psc_port_128,bench_grant_rate,1
psc_port_128,bench_ingress_rate,1
psc_port_128,bench_wake_latency,9
psc_port_128,cell_area_um2,7615.38
psc_port_128,core_area_um2,20524.9
psc_port_128,die_area_um2,21855.5
psc_port_128,excepted_endpoints,0
psc_port_128,exceptions,1
psc_port_128,hold_slack_ns,0.018744
psc_port_128,period_ns,1.25
psc_port_128,power_mw,28.0048
psc_port_128,setup_slack_ns,0.059605
psc_port_128,synth_cells,46767
psc_port_128,timed_endpoints,33534
psc_port_128,wire_length_um,420211
psc_port_eco,bench_egress_rate,1
psc_port_eco,bench_grant_latency,3
psc_port_eco,bench_grant_rate,1
psc_port_eco,bench_ingress_rate,1
psc_port_eco,bench_wake_latency,8
psc_port_eco,cell_area_um2,5874.24
psc_port_eco,core_area_um2,17534.3
psc_port_eco,die_area_um2,18769.7
psc_port_eco,excepted_endpoints,0
psc_port_eco,exceptions,1
psc_port_eco,hold_slack_ns,0.01949
psc_port_eco,period_ns,1.25
psc_port_eco,power_mw,27.6217
psc_port_eco,setup_slack_ns,0.103082
psc_port_eco,synth_cells,44494
psc_port_eco,timed_endpoints,25102
psc_port_eco,wire_length_um,332187
psc_port_fix,bench_egress_rate,1
psc_port_fix,bench_grant_latency,3
psc_port_fix,bench_grant_rate,1
psc_port_fix,bench_ingress_rate,1
psc_port_fix,bench_wake_latency,8
psc_port_fix,cell_area_um2,5944.05
psc_port_fix,core_area_um2,17534.3
psc_port_fix,die_area_um2,18769.7
psc_port_fix,eco_change_pct,2.32112
psc_port_fix,excepted_endpoints,0
psc_port_fix,exceptions,1
psc_port_fix,hold_slack_ns,0.01949
psc_port_fix,period_ns,1.25
psc_port_fix,power_mw,27.6321
psc_port_fix,setup_slack_ns,0.075963
psc_port_fix,synth_cells,37628
psc_port_fix,timed_endpoints,25102
psc_port_fix,wire_length_um,343729
psc_top,bench_egress_rate,1
psc_top,bench_grant_latency,3
psc_top,bench_grant_rate,1
psc_top,bench_ingress_rate,1
psc_top,bench_wake_latency,9
psc_top,cell_area_um2,2631.7
psc_top,core_area_um2,118791
psc_top,die_area_um2,122897
psc_top,excepted_endpoints,332
psc_top,exceptions,7
psc_top,hold_slack_ns,0.019986
psc_top,max_delays_ns,1.25
psc_top,period_ns,1.2987
psc_top,power_mw,119.788
psc_top,setup_slack_ns,0.090137
psc_top,synth_cells,9287
psc_top,timed_endpoints,14034
psc_top,wire_length_um,320304
psc_top_128,bench_egress_rate,1
psc_top_128,bench_grant_latency,3
psc_top_128,bench_grant_rate,1
psc_top_128,bench_ingress_rate,1
psc_top_128,bench_wake_latency,9
psc_top_128,cell_area_um2,2526.73
psc_top_128,core_area_um2,134124
psc_top_128,die_area_um2,138498
psc_top_128,excepted_endpoints,332
psc_top_128,exceptions,7
psc_top_128,hold_slack_ns,0.021044
psc_top_128,max_delays_ns,1.25
psc_top_128,period_ns,1.25
psc_top_128,power_mw,124.255
psc_top_128,setup_slack_ns,0.000949
psc_top_128,synth_cells,9209
psc_top_128,timed_endpoints,14034
psc_top_128,wire_length_um,346546
psc_top_eco,bench_egress_rate,1
psc_top_eco,bench_grant_latency,3
psc_top_eco,bench_grant_rate,1
psc_top_eco,bench_ingress_rate,1
psc_top_eco,bench_wake_latency,8
psc_top_eco,cell_area_um2,2631.7
psc_top_eco,core_area_um2,118791
psc_top_eco,die_area_um2,122897
psc_top_eco,eco_change_pct,0
psc_top_eco,excepted_endpoints,332
psc_top_eco,exceptions,7
psc_top_eco,hold_slack_ns,0.019986
psc_top_eco,max_delays_ns,1.25
psc_top_eco,period_ns,1.25
psc_top_eco,power_mw,122.975
psc_top_eco,setup_slack_ns,0.068222
psc_top_eco,synth_cells,21082
psc_top_eco,timed_endpoints,14034
psc_top_eco,wire_length_um,320304
psc_top_fix,bench_egress_rate,1
psc_top_fix,bench_grant_latency,3
psc_top_fix,bench_grant_rate,1
psc_top_fix,bench_ingress_rate,1
psc_top_fix,bench_wake_latency,8
psc_top_fix,cell_area_um2,2631.7
psc_top_fix,core_area_um2,118791
psc_top_fix,die_area_um2,122897
psc_top_fix,eco_change_pct,0
psc_top_fix,excepted_endpoints,332
psc_top_fix,exceptions,7
psc_top_fix,hold_slack_ns,0.019026
psc_top_fix,max_delays_ns,1.25
psc_top_fix,period_ns,1.25
psc_top_fix,power_mw,122.991
psc_top_fix,setup_slack_ns,0.068222
psc_top_fix,synth_cells,9287
psc_top_fix,timed_endpoints,14034
psc_top_fix,wire_length_um,320304
