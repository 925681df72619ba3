name,figure,value
nerine,bench_line_point_cycles,320
nerine,cell_area_um2,945607
nerine,core_area_um2,4.23536e+06
nerine,die_area_um2,7.7284e+06
nerine,excepted_endpoints,17701
nerine,exceptions,18
nerine,hold_slack_ns,-2.975
nerine,max_delays_ns,10
nerine,period_ns,10
nerine,power_mw,74.2116
nerine,setup_slack_ns,-5.17983
nerine,synth_cells,92880
nerine,timed_endpoints,53809
nerine,wire_length_um,3.80784e+06
