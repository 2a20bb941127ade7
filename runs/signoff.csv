name,figure,value
che,bench_cycles_per_pair,2
che,bench_latency_cycles,15
che,cell_area_um2,558703
che,core_area_um2,3.31138e+06
che,die_area_um2,3.45539e+06
che,excepted_endpoints,23623
che,exceptions,14
che,hold_slack_ns,0.103525
che,max_delays_ns,52.152
che,period_ns,12.152
che,power_mw,151.28
che,setup_slack_ns,0.271411
che,synth_cells,37727
che,timed_endpoints,42017
che,wire_length_um,2.25891e+06
che-eco,bench_cycles_per_pair,2
che-eco,bench_latency_cycles,15
che-eco,cell_area_um2,560227
che-eco,core_area_um2,3.31138e+06
che-eco,die_area_um2,3.45539e+06
che-eco,eco_cells,167
che-eco,excepted_endpoints,23638
che-eco,exceptions,14
che-eco,hold_slack_ns,0.103208
che-eco,max_delays_ns,52.152
che-eco,period_ns,12.152
che-eco,power_mw,151.56
che-eco,setup_slack_ns,0.27137
che-eco,synth_cells,38109
che-eco,timed_endpoints,42042
che-eco,wire_length_um,2.27793e+06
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
