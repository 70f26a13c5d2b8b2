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
prn_1ghz,bench_cycles,8605
prn_1ghz,bench_full_rate_end_ns,2253.1
prn_1ghz,bench_ops_per_cycle,8
prn_1ghz,bench_recovery_cycles_max,7
prn_1ghz,bench_restore_cycles_max,3
prn_1ghz,bench_throttle_gap0_ops_per_cycle,4
prn_1ghz,bench_throttle_gap1_ops_per_cycle,2.667
prn_1ghz,bench_throttle_gap2_ops_per_cycle,2
prn_1ghz,bench_throttle_gap3_ops_per_cycle,1.6
prn_1ghz,bench_throttle_off_gap3_ops_per_cycle,8
prn_1ghz,cell_area_um2,5911.02
prn_1ghz,core_area_um2,21599.3
prn_1ghz,die_area_um2,22241.3
prn_1ghz,excepted_endpoints,170
prn_1ghz,exceptions,12
prn_1ghz,hold_slack_ns,0.014204
prn_1ghz,max_delays_ns,30
prn_1ghz,period_ns,1
prn_1ghz,power_mw,65.0407
prn_1ghz,setup_slack_ns,0.02941
prn_1ghz,synth_cells,38669
prn_1ghz,timed_endpoints,20246
prn_1ghz,wire_length_um,374206
prn_compact,bench_cycles,8605
prn_compact,bench_full_rate_end_ns,2253.1
prn_compact,bench_ops_per_cycle,8
prn_compact,bench_recovery_cycles_max,7
prn_compact,bench_restore_cycles_max,3
prn_compact,bench_throttle_gap0_ops_per_cycle,4
prn_compact,bench_throttle_gap1_ops_per_cycle,2.667
prn_compact,bench_throttle_gap2_ops_per_cycle,2
prn_compact,bench_throttle_gap3_ops_per_cycle,1.6
prn_compact,bench_throttle_off_gap3_ops_per_cycle,8
prn_compact,cell_area_um2,6373.68
prn_compact,core_area_um2,17195.5
prn_compact,die_area_um2,17770.3
prn_compact,excepted_endpoints,172
prn_compact,exceptions,10
prn_compact,hold_slack_ns,0.01339
prn_compact,max_delays_ns,11
prn_compact,period_ns,1
prn_compact,power_mw,65.726
prn_compact,setup_slack_ns,0.03234
prn_compact,synth_cells,40494
prn_compact,timed_endpoints,20408
prn_compact,wire_length_um,364505
prn_eco,bench_cycles,8496
prn_eco,bench_full_rate_end_ns,2571.9
prn_eco,bench_ops_per_cycle,8
prn_eco,bench_recovery_cycles_max,7
prn_eco,bench_restore_cycles_max,3
prn_eco,bench_throttle_gap0_ops_per_cycle,4
prn_eco,bench_throttle_gap1_ops_per_cycle,2.667
prn_eco,bench_throttle_gap2_ops_per_cycle,2
prn_eco,bench_throttle_gap3_ops_per_cycle,1.6
prn_eco,bench_throttle_off_gap3_ops_per_cycle,8
prn_eco,cell_area_um2,6002.92
prn_eco,core_area_um2,21599.3
prn_eco,die_area_um2,22241.3
prn_eco,excepted_endpoints,170
prn_eco,exceptions,12
prn_eco,hold_slack_ns,0.013132
prn_eco,max_delays_ns,30.286
prn_eco,period_ns,1.143
prn_eco,power_mw,57.0712
prn_eco,setup_slack_ns,0.025418
prn_eco,synth_cells,38874
prn_eco,timed_endpoints,20246
prn_eco,wire_length_um,374913
prn_metal_eco,bench_cycles,8605
prn_metal_eco,bench_full_rate_end_ns,2253.1
prn_metal_eco,bench_ops_per_cycle,8
prn_metal_eco,bench_recovery_cycles_max,7
prn_metal_eco,bench_restore_cycles_max,3
prn_metal_eco,bench_throttle_gap0_ops_per_cycle,4
prn_metal_eco,bench_throttle_gap1_ops_per_cycle,2.667
prn_metal_eco,bench_throttle_gap2_ops_per_cycle,2
prn_metal_eco,bench_throttle_gap3_ops_per_cycle,1.6
prn_metal_eco,bench_throttle_off_gap3_ops_per_cycle,8
prn_metal_eco,cell_area_um2,6074.9
prn_metal_eco,core_area_um2,21599.3
prn_metal_eco,die_area_um2,22241.3
prn_metal_eco,excepted_endpoints,174
prn_metal_eco,exceptions,12
prn_metal_eco,hold_slack_ns,0.013835
prn_metal_eco,max_delays_ns,30
prn_metal_eco,period_ns,1
prn_metal_eco,power_mw,65.3792
prn_metal_eco,setup_slack_ns,0.042968
prn_metal_eco,synth_cells,39731
prn_metal_eco,timed_endpoints,20388
prn_metal_eco,wire_length_um,382627
prn_rev2,bench_cycles,8605
prn_rev2,bench_full_rate_end_ns,2253.1
prn_rev2,bench_ops_per_cycle,8
prn_rev2,bench_recovery_cycles_max,7
prn_rev2,bench_restore_cycles_max,3
prn_rev2,bench_throttle_gap0_ops_per_cycle,4
prn_rev2,bench_throttle_gap1_ops_per_cycle,2.667
prn_rev2,bench_throttle_gap2_ops_per_cycle,2
prn_rev2,bench_throttle_gap3_ops_per_cycle,1.6
prn_rev2,bench_throttle_off_gap3_ops_per_cycle,8
prn_rev2,cell_area_um2,6190.83
prn_rev2,core_area_um2,21599.3
prn_rev2,die_area_um2,22241.3
prn_rev2,excepted_endpoints,174
prn_rev2,exceptions,12
prn_rev2,hold_slack_ns,0.012812
prn_rev2,max_delays_ns,30
prn_rev2,period_ns,1
prn_rev2,power_mw,65.4052
prn_rev2,setup_slack_ns,0.045629
prn_rev2,synth_cells,39442
prn_rev2,timed_endpoints,20398
prn_rev2,wire_length_um,375458
prn_spares,bench_cycles,8605
prn_spares,bench_full_rate_end_ns,2253.1
prn_spares,bench_ops_per_cycle,8
prn_spares,bench_recovery_cycles_max,7
prn_spares,bench_restore_cycles_max,3
prn_spares,bench_throttle_gap0_ops_per_cycle,4
prn_spares,bench_throttle_gap1_ops_per_cycle,2.667
prn_spares,bench_throttle_gap2_ops_per_cycle,2
prn_spares,bench_throttle_gap3_ops_per_cycle,1.6
prn_spares,bench_throttle_off_gap3_ops_per_cycle,8
prn_spares,cell_area_um2,6074.9
prn_spares,core_area_um2,21599.3
prn_spares,die_area_um2,22241.3
prn_spares,excepted_endpoints,170
prn_spares,exceptions,12
prn_spares,hold_slack_ns,0.013828
prn_spares,max_delays_ns,30
prn_spares,period_ns,1
prn_spares,power_mw,65.3778
prn_spares,setup_slack_ns,0.042967
prn_spares,synth_cells,38669
prn_spares,timed_endpoints,20384
prn_spares,wire_length_um,382286
