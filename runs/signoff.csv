name,figure,value
eqs,bench_accept_per_kcycle,999
eqs,bench_issue_per_kcycle,500
eqs,bench_latency_cycles,8
eqs,cell_area_um2,19333
eqs,core_area_um2,65664.1
eqs,die_area_um2,66844.1
eqs,excepted_endpoints,851
eqs,exceptions,11
eqs,hold_slack_ns,0.005961
eqs,max_delays_ns,1.25
eqs,period_ns,1.25
eqs,power_mw,39.9113
eqs,setup_slack_ns,0.029385
eqs,synth_cells,138311
eqs,timed_endpoints,112106
eqs,wire_length_um,907710
