name,figure,value
exu,bench_macs_per_sample,4800
exu,cell_area_um2,623243
exu,core_area_um2,2.3198e+06
exu,die_area_um2,2.36178e+06
exu,excepted_endpoints,1724
exu,exceptions,14
exu,hold_slack_ns,0.085274
exu,max_delays_ns,8.68
exu,period_ns,8.68
exu,power_mw,22.5943
exu,setup_slack_ns,0.665412
exu,synth_cells,31617
exu,timed_endpoints,32171
exu,wire_length_um,2.79882e+06
