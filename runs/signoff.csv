name,figure,value
exu,bench_macs_per_sample,4800
exu,cell_area_um2,618444
exu,core_area_um2,2.3198e+06
exu,die_area_um2,2.36178e+06
exu,excepted_endpoints,1626
exu,exceptions,14
exu,hold_slack_ns,0.080094
exu,max_delays_ns,8.68
exu,period_ns,8.68
exu,power_mw,30.6187
exu,setup_slack_ns,0.372017
exu,synth_cells,30820
exu,timed_endpoints,32275
exu,wire_length_um,2.79876e+06
exu-a1,bench_macs_per_sample,4800
exu-a1,cell_area_um2,618444
exu-a1,core_area_um2,2.3198e+06
exu-a1,die_area_um2,2.36178e+06
exu-a1,excepted_endpoints,1634
exu-a1,exceptions,14
exu-a1,hold_slack_ns,0.082458
exu-a1,max_delays_ns,8.68
exu-a1,period_ns,8.68
exu-a1,power_mw,30.6308
exu-a1,setup_slack_ns,0.373416
exu-a1,synth_cells,31021
exu-a1,timed_endpoints,32299
exu-a1,wire_length_um,2.80823e+06
exu-a2,bench_macs_per_sample,4800
exu-a2,cell_area_um2,618444
exu-a2,core_area_um2,2.3198e+06
exu-a2,die_area_um2,2.36178e+06
exu-a2,excepted_endpoints,1638
exu-a2,exceptions,14
exu-a2,hold_slack_ns,0.082458
exu-a2,max_delays_ns,8.68
exu-a2,period_ns,8.68
exu-a2,power_mw,30.4152
exu-a2,setup_slack_ns,0.373416
exu-a2,synth_cells,31069
exu-a2,timed_endpoints,32311
exu-a2,wire_length_um,2.80836e+06
