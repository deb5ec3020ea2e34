name,figure,value
oru,bench_ingress_rate_pct,100
oru,bench_release_peak,4
oru,bench_successor_cycles,4
oru,cell_area_um2,1.50235e+06
oru,core_area_um2,3.57574e+06
oru,die_area_um2,3.65915e+06
oru,excepted_endpoints,14236
oru,exceptions,14
oru,hold_slack_ns,0.037302
oru,max_delays_ns,8
oru,period_ns,8
oru,power_mw,66.609
oru,setup_slack_ns,0.05214
oru,synth_cells,85371
oru,timed_endpoints,88152
oru,wire_length_um,5.59489e+06
oru_revb,bench_ingress_rate_pct,100
oru_revb,bench_release_peak,4
oru_revb,bench_successor_cycles,4
oru_revb,cell_area_um2,1.50235e+06
oru_revb,core_area_um2,3.57574e+06
oru_revb,die_area_um2,3.65915e+06
oru_revb,excepted_endpoints,14236
oru_revb,exceptions,14
oru_revb,hold_slack_ns,0.037423
oru_revb,max_delays_ns,8
oru_revb,period_ns,8
oru_revb,power_mw,66.6137
oru_revb,setup_slack_ns,0.035591
oru_revb,synth_cells,85295
oru_revb,timed_endpoints,88155
oru_revb,wire_length_um,5.60243e+06
