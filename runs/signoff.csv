name,figure,value
cat_chip,bench_dropped_events,0
cat_chip,bench_mbist_end_ns,56912
cat_chip,bench_mbist_start_ns,37412
cat_chip,bench_search_cycles,4142
cat_chip,cell_area_um2,1.07669e+06
cat_chip,core_area_um2,4.08861e+06
cat_chip,die_area_um2,7.42562e+06
cat_chip,power_mw,145.936
cat_chip,synth_cells,43916
cat_chip,wire_length_um,4.84625e+06
