name,figure,value
che,bench_cycles_per_pair,2
che,bench_latency_cycles,15
che,cell_area_um2,525615
che,core_area_um2,3.31138e+06
che,die_area_um2,3.45539e+06
che,excepted_endpoints,1881
che,exceptions,14
che,hold_slack_ns,0.094006
che,max_delays_ns,12.152
che,period_ns,12.152
che,power_mw,148.156
che,setup_slack_ns,0.297666
che,synth_cells,35446
che,timed_endpoints,31506
che,wire_length_um,2.276e+06
che-eco,bench_cycles_per_pair,2
che-eco,bench_latency_cycles,15
che-eco,cell_area_um2,517595
che-eco,core_area_um2,3.31138e+06
che-eco,die_area_um2,3.45539e+06
che-eco,eco_cells,187
che-eco,excepted_endpoints,1881
che-eco,exceptions,14
che-eco,hold_slack_ns,0.092625
che-eco,max_delays_ns,12.152
che-eco,period_ns,12.152
che-eco,power_mw,148.388
che-eco,setup_slack_ns,0.322053
che-eco,synth_cells,34969
che-eco,timed_endpoints,31526
che-eco,wire_length_um,2.28769e+06
