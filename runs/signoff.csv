name,figure,value
cat_chip,bench_dropped_events,0
cat_chip,bench_mbist_end_ns,56912
cat_chip,bench_mbist_start_ns,37412
cat_chip,bench_search_cycles,4142
cat_chip,cell_area_um2,1.1086e+06
cat_chip,core_area_um2,4.08861e+06
cat_chip,die_area_um2,7.42562e+06
cat_chip,excepted_endpoints,62423
cat_chip,exceptions,33
cat_chip,hold_slack_ns,0.078943
cat_chip,max_delays_ns,122
cat_chip,multicycles,3
cat_chip,period_ns,7.5
cat_chip,power_mw,147.346
cat_chip,setup_slack_ns,0.095968
cat_chip,synth_cells,44940
cat_chip,timed_endpoints,121817
cat_chip,wire_length_um,4.79921e+06
