name,figure,value
cps,bench_full_page_cycles,136
cps,bench_hit_cycles,6
cps,bench_load_page_cycles,128
cps,bench_store_page_cycles,128
cps,cell_area_um2,16016.3
cps,core_area_um2,43813.8
cps,die_area_um2,46091.8
cps,excepted_endpoints,8
cps,exceptions,8
cps,hold_slack_ns,0.011139
cps,max_delays_ns,1.176
cps,period_ns,1.176
cps,power_mw,91.3854
cps,setup_slack_ns,0.038848
cps,synth_cells,81230
cps,timed_endpoints,82576
cps,wire_length_um,1.16588e+06
cps_1ghz,bench_full_page_cycles,136
cps_1ghz,bench_hit_cycles,6
cps_1ghz,bench_load_page_cycles,128
cps_1ghz,bench_store_page_cycles,128
cps_1ghz,cell_area_um2,15105
cps_1ghz,core_area_um2,43813.8
cps_1ghz,die_area_um2,46091.8
cps_1ghz,excepted_endpoints,8
cps_1ghz,exceptions,8
cps_1ghz,hold_slack_ns,0.00804
cps_1ghz,max_delays_ns,1
cps_1ghz,period_ns,1
cps_1ghz,power_mw,82.9155
cps_1ghz,setup_slack_ns,0.02239
cps_1ghz,synth_cells,82356
cps_1ghz,timed_endpoints,83410
cps_1ghz,wire_length_um,1.114e+06
cps_1ghz_2to1,bench_full_page_cycles,136
cps_1ghz_2to1,bench_hit_cycles,6
cps_1ghz_2to1,bench_load_page_cycles,128
cps_1ghz_2to1,bench_store_page_cycles,128
cps_1ghz_2to1,cell_area_um2,15043
cps_1ghz_2to1,core_area_um2,44142
cps_1ghz_2to1,die_area_um2,46091
cps_1ghz_2to1,excepted_endpoints,8
cps_1ghz_2to1,exceptions,8
cps_1ghz_2to1,hold_slack_ns,0.008057
cps_1ghz_2to1,max_delays_ns,1
cps_1ghz_2to1,period_ns,1
cps_1ghz_2to1,power_mw,83.2889
cps_1ghz_2to1,setup_slack_ns,0.026061
cps_1ghz_2to1,synth_cells,82356
cps_1ghz_2to1,timed_endpoints,83780
cps_1ghz_2to1,wire_length_um,883310
cps_eco,bench_full_page_cycles,136
cps_eco,bench_hit_cycles,6
cps_eco,bench_load_page_cycles,128
cps_eco,bench_store_page_cycles,128
cps_eco,cell_area_um2,16512.5
cps_eco,core_area_um2,43813.8
cps_eco,die_area_um2,46091.8
cps_eco,excepted_endpoints,8
cps_eco,exceptions,8
cps_eco,hold_slack_ns,0.008198
cps_eco,max_delays_ns,1.176
cps_eco,period_ns,1.176
cps_eco,power_mw,91.6727
cps_eco,setup_slack_ns,0.049583
cps_eco,synth_cells,80408
cps_eco,timed_endpoints,83002
cps_eco,wire_length_um,1.30242e+06
