name,figure,value
nerine,bench_line_point_cycles,320
nerine,cell_area_um2,960280
nerine,core_area_um2,4.30939e+06
nerine,die_area_um2,7.82848e+06
nerine,excepted_endpoints,3132
nerine,exceptions,14
nerine,hold_slack_ns,-0.045559
nerine,max_delays_ns,10
nerine,period_ns,10
nerine,power_mw,74.0925
nerine,setup_slack_ns,-3.13778
nerine,synth_cells,93122
nerine,timed_endpoints,53871
nerine,wire_length_um,3.65336e+06
