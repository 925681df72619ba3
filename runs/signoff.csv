name,figure,value
nerine,bench_line_point_cycles,320
nerine,cell_area_um2,971784
nerine,core_area_um2,4.40809e+06
nerine,die_area_um2,7.96192e+06
nerine,excepted_endpoints,3392
nerine,exceptions,15
nerine,hold_slack_ns,0.070981
nerine,max_delays_ns,10
nerine,period_ns,10
nerine,power_mw,73.8569
nerine,setup_slack_ns,0.304456
nerine,synth_cells,93539
nerine,timed_endpoints,53906
nerine,wire_length_um,3.51832e+06
nerine_eco,bench_line_point_cycles,320
nerine_eco,cell_area_um2,969710
nerine_eco,core_area_um2,4.40809e+06
nerine_eco,die_area_um2,7.96192e+06
nerine_eco,excepted_endpoints,3342
nerine_eco,exceptions,15
nerine_eco,hold_slack_ns,0.075143
nerine_eco,max_delays_ns,10
nerine_eco,period_ns,10
nerine_eco,power_mw,72.8358
nerine_eco,setup_slack_ns,0.314754
nerine_eco,synth_cells,91341
nerine_eco,timed_endpoints,53798
nerine_eco,wire_length_um,3.38102e+06
