name,figure,value
cse_pair,bench_core_cycles_per_crossing,3
cse_pair,bench_crossings_lost,0
cse_pair,bench_latency_cycles,14
cse_pair,cell_area_um2,389668
cse_pair,core_area_um2,1.03145e+06
cse_pair,die_area_um2,1.07602e+06
cse_pair,excepted_endpoints,5286
cse_pair,exceptions,14
cse_pair,hold_slack_ns,0.014228
cse_pair,max_delays_ns,64.264
cse_pair,multicycles,2
cse_pair,period_ns,8.316
cse_pair,power_mw,35.6063
cse_pair,setup_slack_ns,0.011408
cse_pair,synth_cells,22730
cse_pair,timed_endpoints,15635
cse_pair,wire_length_um,1.89069e+06
cse_top,bench_core_cycles_per_crossing,3
cse_top,bench_crossings_lost,0
cse_top,bench_latency_cycles,48
cse_top,cell_area_um2,570899
cse_top,core_area_um2,7.76019e+06
cse_top,die_area_um2,7.84541e+06
cse_top,excepted_endpoints,2056
cse_top,exceptions,31
cse_top,hold_slack_ns,0.005736
cse_top,max_delays_ns,173.264
cse_top,multicycles,3
cse_top,period_ns,8.316
cse_top,power_mw,186.098
cse_top,setup_slack_ns,0.330581
cse_top,synth_cells,23217
cse_top,timed_endpoints,16769
cse_top,wire_length_um,3.06256e+06
