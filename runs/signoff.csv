name,figure,value
scd,bench_cycles_per_block,32
scd,cell_area_um2,16537.7
scd,core_area_um2,31409.7
scd,die_area_um2,33011.9
scd,excepted_endpoints,324
scd,exceptions,12
scd,hold_slack_ns,0.003808
scd,max_delays_ns,10.941
scd,period_ns,0.941
scd,power_mw,121.911
scd,setup_slack_ns,0.01665
scd,synth_cells,98239
scd,timed_endpoints,80004
scd,wire_length_um,778820
scd_eco,bench_cycles_per_block,32
scd_eco,cell_area_um2,16702.1
scd_eco,core_area_um2,31409.7
scd_eco,die_area_um2,33011.9
scd_eco,excepted_endpoints,324
scd_eco,exceptions,12
scd_eco,hold_slack_ns,0.004847
scd_eco,max_delays_ns,10.941
scd_eco,period_ns,0.941
scd_eco,power_mw,122.546
scd_eco,setup_slack_ns,0.014458
scd_eco,synth_cells,98399
scd_eco,timed_endpoints,81384
scd_eco,wire_length_um,788723
