name,figure,value
nerine,bench_line_point_cycles,320
nerine,cell_area_um2,969710
nerine,core_area_um2,4.40809e+06
nerine,die_area_um2,7.96192e+06
nerine,excepted_endpoints,3342
nerine,exceptions,15
nerine,hold_slack_ns,0.075143
nerine,max_delays_ns,10
nerine,period_ns,10
nerine,power_mw,72.8347
nerine,setup_slack_ns,0.314754
nerine,synth_cells,92045
nerine,timed_endpoints,53798
nerine,wire_length_um,3.37963e+06
