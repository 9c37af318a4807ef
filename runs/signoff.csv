name,figure,value
redbox,bench_cycles,443766
redbox,bench_decisions_per_ms,446.4
redbox,bench_delivery_latency_ns,14683.1
redbox,bench_forward_latency_ns,407.9
redbox,cell_area_um2,705087
redbox,core_area_um2,2.97135e+06
redbox,core_power_mw,24.2411
redbox,die_area_um2,6.88366e+06
redbox,excepted_endpoints,27160
redbox,exceptions,23
redbox,hold_slack_ns,0.115448
redbox,max_delays_ns,8.333
redbox,period_ns,8.333
redbox,power_mw,29.1994
redbox,setup_slack_ns,0.681462
redbox,synth_cells,27925
redbox,timed_endpoints,38629
redbox,wire_length_um,2.90861e+06
redbox-eco1,bench_cycles,443718
redbox-eco1,bench_decisions_per_ms,446.4
redbox-eco1,bench_delivery_latency_ns,14683.1
redbox-eco1,bench_forward_latency_ns,407.9
redbox-eco1,cell_area_um2,697887
redbox-eco1,core_area_um2,2.97135e+06
redbox-eco1,core_power_mw,25.6226
redbox-eco1,die_area_um2,6.88366e+06
redbox-eco1,excepted_endpoints,27004
redbox-eco1,exceptions,23
redbox-eco1,hold_slack_ns,0.039174
redbox-eco1,max_delays_ns,8.333
redbox-eco1,period_ns,8.333
redbox-eco1,power_mw,30.6452
redbox-eco1,setup_slack_ns,0.653358
redbox-eco1,synth_cells,27784
redbox-eco1,timed_endpoints,38582
redbox-eco1,wire_length_um,2.95065e+06
