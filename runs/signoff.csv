name,figure,value
psc_port,bench_egress_rate,1
psc_port,bench_grant_latency,3
psc_port,bench_grant_rate,1
psc_port,bench_ingress_rate,1
psc_port,bench_wake_latency,9
psc_port,cell_area_um2,5827.58
psc_port,core_area_um2,17494.1
psc_port,die_area_um2,18727.7
psc_port,excepted_endpoints,0
psc_port,exceptions,1
psc_port,hold_slack_ns,0.019409
psc_port,period_ns,1.2987
psc_port,power_mw,27.2211
psc_port,setup_slack_ns,0.080922
psc_port,synth_cells,37304
psc_port,timed_endpoints,24712
psc_port,wire_length_um,324235
psc_top,bench_egress_rate,1
psc_top,bench_grant_latency,3
psc_top,bench_grant_rate,1
psc_top,bench_ingress_rate,1
psc_top,bench_wake_latency,9
psc_top,cell_area_um2,2525.05
psc_top,core_area_um2,118533
psc_top,die_area_um2,122632
psc_top,excepted_endpoints,332
psc_top,exceptions,7
psc_top,hold_slack_ns,0.01822
psc_top,max_delays_ns,1.25
psc_top,period_ns,1.2987
psc_top,power_mw,121.623
psc_top,setup_slack_ns,0.048932
psc_top,synth_cells,9287
psc_top,timed_endpoints,14034
psc_top,wire_length_um,312567
