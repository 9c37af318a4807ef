name,figure,value
redbox,bench_cycles,443718
redbox,bench_decisions_per_ms,446.4
redbox,bench_delivery_latency_ns,14683.1
redbox,bench_forward_latency_ns,407.9
redbox,cell_area_um2,704303
redbox,core_area_um2,2.97135e+06
redbox,die_area_um2,6.88366e+06
redbox,excepted_endpoints,27658
redbox,exceptions,25
redbox,hold_slack_ns,0.04381
redbox,max_delays_ns,8.333
redbox,period_ns,8.333
redbox,power_mw,40.5275
redbox,setup_slack_ns,0.465892
redbox,synth_cells,30850
redbox,timed_endpoints,37661
redbox,wire_length_um,2.45997e+06
