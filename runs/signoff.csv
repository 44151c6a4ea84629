name,figure,value
exu,bench_macs_per_sample,4800
exu,cell_area_um2,624754
exu,core_area_um2,2.3198e+06
exu,die_area_um2,2.36178e+06
exu,excepted_endpoints,1728
exu,exceptions,14
exu,hold_slack_ns,0.083831
exu,max_delays_ns,8.68
exu,period_ns,8.68
exu,power_mw,22.975
exu,setup_slack_ns,0.544035
exu,synth_cells,31977
exu,timed_endpoints,32196
exu,wire_length_um,2.80997e+06
