name,figure,value
cse_pair,bench_core_cycles_per_crossing,3
cse_pair,bench_crossings_lost,0
cse_pair,bench_latency_cycles,14
cse_pair,cell_area_um2,408445
cse_pair,core_area_um2,1.03145e+06
cse_pair,die_area_um2,1.07602e+06
cse_pair,excepted_endpoints,5134
cse_pair,exceptions,14
cse_pair,hold_slack_ns,0.057253
cse_pair,max_delays_ns,64.264
cse_pair,multicycles,2
cse_pair,period_ns,8.316
cse_pair,power_mw,38.1777
cse_pair,setup_slack_ns,-0.371296
cse_pair,synth_cells,22537
cse_pair,timed_endpoints,15169
cse_pair,wire_length_um,1.81419e+06
