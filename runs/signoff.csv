name,figure,value
che,bench_cycles_per_pair,2
che,bench_latency_cycles,15
che,cell_area_um2,550992
che,core_area_um2,3.31138e+06
che,die_area_um2,3.45539e+06
che,excepted_endpoints,23593
che,exceptions,14
che,hold_slack_ns,0.102322
che,max_delays_ns,52.152
che,period_ns,12.152
che,power_mw,151.42
che,setup_slack_ns,0.213439
che,synth_cells,38009
che,timed_endpoints,41975
che,wire_length_um,2.33044e+06
che-eco,bench_cycles_per_pair,2
che-eco,bench_latency_cycles,15
che-eco,cell_area_um2,552369
che-eco,core_area_um2,3.31138e+06
che-eco,die_area_um2,3.45539e+06
che-eco,eco_cells,179
che-eco,excepted_endpoints,23608
che-eco,exceptions,14
che-eco,hold_slack_ns,0.101797
che-eco,max_delays_ns,52.152
che-eco,period_ns,12.152
che-eco,power_mw,151.636
che-eco,setup_slack_ns,0.182042
che-eco,synth_cells,38462
che-eco,timed_endpoints,42000
che-eco,wire_length_um,2.34398e+06
che-eco-metal,bench_cycles_per_pair,2
che-eco-metal,bench_latency_cycles,15
che-eco-metal,cell_area_um2,525615
che-eco-metal,core_area_um2,3.31138e+06
che-eco-metal,die_area_um2,3.45539e+06
che-eco-metal,eco_cells,0
che-eco-metal,excepted_endpoints,1881
che-eco-metal,exceptions,14
che-eco-metal,hold_slack_ns,0.084611
che-eco-metal,max_delays_ns,12.152
che-eco-metal,period_ns,12.152
che-eco-metal,power_mw,148.562
che-eco-metal,setup_slack_ns,-0.008512
che-eco-metal,synth_cells,34969
che-eco-metal,timed_endpoints,31526
che-eco-metal,wire_length_um,2.30466e+06
