name,figure,value
prn,bench_cycles,3348
prn,bench_ops_per_cycle,8
prn,bench_recovery_cycles_max,7
prn,bench_restore_cycles_max,3
prn,cell_area_um2,5999.57
prn,core_area_um2,21599.3
prn,die_area_um2,22241.3
prn,excepted_endpoints,162
prn,exceptions,12
prn,hold_slack_ns,0.012229
prn,max_delays_ns,30.286
prn,period_ns,1.143
prn,power_mw,56.3078
prn,setup_slack_ns,0.076096
prn,synth_cells,39397
prn,timed_endpoints,20230
prn,wire_length_um,374500
