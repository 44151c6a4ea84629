name,figure,value
exu,bench_macs_per_sample,4800
exu,cell_area_um2,610956
exu,core_area_um2,2.3198e+06
exu,die_area_um2,2.36178e+06
exu,excepted_endpoints,1694
exu,exceptions,14
exu,hold_slack_ns,0.074447
exu,max_delays_ns,8.68
exu,period_ns,8.68
exu,power_mw,22.6562
exu,setup_slack_ns,0.195553
exu,synth_cells,30758
exu,timed_endpoints,32138
exu,wire_length_um,2.79134e+06
