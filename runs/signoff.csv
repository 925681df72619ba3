name,figure,value
nerine,bench_line_point_cycles,320
nerine,cell_area_um2,960605
nerine,core_area_um2,4.30939e+06
nerine,die_area_um2,7.82848e+06
nerine,excepted_endpoints,3116
nerine,exceptions,14
nerine,hold_slack_ns,0.036463
nerine,max_delays_ns,10
nerine,period_ns,10
nerine,power_mw,73.6001
nerine,setup_slack_ns,0.041621
nerine,synth_cells,92045
nerine,timed_endpoints,53814
nerine,wire_length_um,3.49034e+06
