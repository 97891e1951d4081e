name,figure,value
cps,bench_full_page_cycles,137
cps,bench_hit_cycles,6
cps,bench_load_page_cycles,133
cps,bench_store_page_cycles,128
cps,cell_area_um2,15681.3
cps,core_area_um2,43813.8
cps,die_area_um2,46091.8
cps,excepted_endpoints,12
cps,exceptions,8
cps,hold_slack_ns,0.01468
cps,max_delays_ns,1.176
cps,period_ns,1.176
cps,power_mw,90.0734
cps,setup_slack_ns,0.066511
cps,synth_cells,75311
cps,timed_endpoints,75658
cps,wire_length_um,930790
