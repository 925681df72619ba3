name,figure,value
nerine,bench_line_point_cycles,320
nerine,cell_area_um2,921485
nerine,core_area_um2,4.23536e+06
nerine,die_area_um2,7.7284e+06
nerine,excepted_endpoints,3109
nerine,exceptions,14
nerine,hold_slack_ns,-4.77295
nerine,max_delays_ns,10
nerine,period_ns,10
nerine,power_mw,74.0529
nerine,setup_slack_ns,-5.38237
nerine,synth_cells,90696
nerine,timed_endpoints,51770
nerine,wire_length_um,3.78998e+06
