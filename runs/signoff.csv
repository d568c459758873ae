name,figure,value
bev_grid,bench_tile_cycles,649
bev_grid,cell_area_um2,5655.57
bev_grid,core_area_um2,17662
bev_grid,die_area_um2,18262.6
bev_grid,excepted_endpoints,0
bev_grid,exceptions,2
bev_grid,hold_slack_ns,0.008915
bev_grid,period_ns,1
bev_grid,power_mw,132.855
bev_grid,setup_slack_ns,0.004476
bev_grid,synth_cells,30085
bev_grid,timed_endpoints,33678
bev_grid,wire_length_um,372515
bev_grid_area,bench_tile_cycles,649
bev_grid_area,cell_area_um2,5147.57
bev_grid_area,core_area_um2,16190.2
bev_grid_area,die_area_um2,16766.8
bev_grid_area,excepted_endpoints,0
bev_grid_area,exceptions,2
bev_grid_area,hold_slack_ns,0.00949
bev_grid_area,period_ns,1
bev_grid_area,power_mw,74.1337
bev_grid_area,setup_slack_ns,0.012032
bev_grid_area,synth_cells,20170
bev_grid_area,timed_endpoints,34268
bev_grid_area,wire_length_um,336634
bev_grid_area_eco,bench_tile_cycles,649
bev_grid_area_eco,cell_area_um2,5177.91
bev_grid_area_eco,changed_cells_pct,2.19102
bev_grid_area_eco,core_area_um2,16190.2
bev_grid_area_eco,die_area_um2,16766.8
bev_grid_area_eco,excepted_endpoints,0
bev_grid_area_eco,exceptions,2
bev_grid_area_eco,hold_slack_ns,0.005894
bev_grid_area_eco,period_ns,1
bev_grid_area_eco,power_mw,74.1475
bev_grid_area_eco,setup_slack_ns,0.011738
bev_grid_area_eco,synth_cells,20170
bev_grid_area_eco,timed_endpoints,34268
bev_grid_area_eco,wire_length_um,336961
bev_grid_eco,bench_tile_cycles,649
bev_grid_eco,cell_area_um2,5656.47
bev_grid_eco,core_area_um2,17662
bev_grid_eco,die_area_um2,18262.6
bev_grid_eco,excepted_endpoints,0
bev_grid_eco,exceptions,2
bev_grid_eco,hold_slack_ns,0.006178
bev_grid_eco,period_ns,1
bev_grid_eco,power_mw,132.856
bev_grid_eco,setup_slack_ns,0.004148
bev_grid_eco,synth_cells,30085
bev_grid_eco,timed_endpoints,33678
bev_grid_eco,wire_length_um,372535
bev_grid_lp,bench_tile_cycles,649
bev_grid_lp,cell_area_um2,5711.61
bev_grid_lp,core_area_um2,17662
bev_grid_lp,die_area_um2,18262.6
bev_grid_lp,excepted_endpoints,0
bev_grid_lp,exceptions,2
bev_grid_lp,hold_slack_ns,0.006869
bev_grid_lp,period_ns,1
bev_grid_lp,power_mw,79.5056
bev_grid_lp,setup_slack_ns,0.00979
bev_grid_lp,synth_cells,29946
bev_grid_lp,timed_endpoints,33742
bev_grid_lp,wire_length_um,372210
bev_grid_lp_eco,bench_tile_cycles,649
bev_grid_lp_eco,cell_area_um2,5716.16
bev_grid_lp_eco,changed_cells_pct,0.497138
bev_grid_lp_eco,core_area_um2,17662
bev_grid_lp_eco,die_area_um2,18262.6
bev_grid_lp_eco,excepted_endpoints,0
bev_grid_lp_eco,exceptions,2
bev_grid_lp_eco,hold_slack_ns,0.005705
bev_grid_lp_eco,period_ns,1
bev_grid_lp_eco,power_mw,79.5111
bev_grid_lp_eco,setup_slack_ns,0.00933
bev_grid_lp_eco,synth_cells,29946
bev_grid_lp_eco,timed_endpoints,33742
bev_grid_lp_eco,wire_length_um,372282
bev_grid_speed,bench_tile_cycles,649
bev_grid_speed,cell_area_um2,5108.21
bev_grid_speed,core_area_um2,16190.2
bev_grid_speed,die_area_um2,16766.8
bev_grid_speed,excepted_endpoints,0
bev_grid_speed,exceptions,2
bev_grid_speed,hold_slack_ns,0.01022
bev_grid_speed,period_ns,0.833
bev_grid_speed,power_mw,82.5205
bev_grid_speed,setup_slack_ns,0.018757
bev_grid_speed,synth_cells,19891
bev_grid_speed,timed_endpoints,34268
bev_grid_speed,wire_length_um,337876
bev_grid_speed_eco,bench_tile_cycles,649
bev_grid_speed_eco,cell_area_um2,5128.17
bev_grid_speed_eco,changed_cells_pct,2.1043
bev_grid_speed_eco,core_area_um2,16190.2
bev_grid_speed_eco,die_area_um2,16766.8
bev_grid_speed_eco,excepted_endpoints,0
bev_grid_speed_eco,exceptions,2
bev_grid_speed_eco,hold_slack_ns,0.005706
bev_grid_speed_eco,period_ns,0.833
bev_grid_speed_eco,power_mw,82.556
bev_grid_speed_eco,setup_slack_ns,0.019052
bev_grid_speed_eco,synth_cells,19891
bev_grid_speed_eco,timed_endpoints,34268
bev_grid_speed_eco,wire_length_um,338151
bev_lane,bench_tile_cycles,649
bev_lane,cell_area_um2,2247.23
bev_lane,core_area_um2,7663.16
bev_lane,die_area_um2,8047.02
bev_lane,excepted_endpoints,0
bev_lane,exceptions,2
bev_lane,hold_slack_ns,0.006195
bev_lane,period_ns,1
bev_lane,power_mw,16.0338
bev_lane,setup_slack_ns,0.046915
bev_lane,synth_cells,11711
bev_lane,timed_endpoints,12580
bev_lane,wire_length_um,79797
bev_lane_area,bench_tile_cycles,649
bev_lane_area,cell_area_um2,2162.42
bev_lane_area,core_area_um2,7256.36
bev_lane_area,die_area_um2,7630.31
bev_lane_area,excepted_endpoints,0
bev_lane_area,exceptions,2
bev_lane_area,hold_slack_ns,0.00808
bev_lane_area,period_ns,1
bev_lane_area,power_mw,13.257
bev_lane_area,setup_slack_ns,0.046263
bev_lane_area,synth_cells,9060
bev_lane_area,timed_endpoints,12784
bev_lane_area,wire_length_um,73499.6
bev_lane_area_eco,bench_tile_cycles,649
bev_lane_area_eco,cell_area_um2,2165.12
bev_lane_area_eco,changed_cells_pct,0.3429
bev_lane_area_eco,core_area_um2,7256.36
bev_lane_area_eco,die_area_um2,7630.31
bev_lane_area_eco,excepted_endpoints,0
bev_lane_area_eco,exceptions,2
bev_lane_area_eco,hold_slack_ns,0.006037
bev_lane_area_eco,period_ns,1
bev_lane_area_eco,power_mw,13.258
bev_lane_area_eco,setup_slack_ns,0.035391
bev_lane_area_eco,synth_cells,9060
bev_lane_area_eco,timed_endpoints,12784
bev_lane_area_eco,wire_length_um,73538.3
bev_lane_eco,bench_tile_cycles,649
bev_lane_eco,cell_area_um2,2249.11
bev_lane_eco,core_area_um2,7663.16
bev_lane_eco,die_area_um2,8047.02
bev_lane_eco,excepted_endpoints,0
bev_lane_eco,exceptions,2
bev_lane_eco,hold_slack_ns,0.003971
bev_lane_eco,period_ns,1
bev_lane_eco,power_mw,16.0358
bev_lane_eco,setup_slack_ns,0.046907
bev_lane_eco,synth_cells,11711
bev_lane_eco,timed_endpoints,12580
bev_lane_eco,wire_length_um,79809.8
bev_lane_fix,bench_tile_cycles,649
bev_lane_fix,cell_area_um2,2247.83
bev_lane_fix,changed_cells_pct,0.0545368
bev_lane_fix,core_area_um2,7663.16
bev_lane_fix,die_area_um2,8047.02
bev_lane_fix,excepted_endpoints,0
bev_lane_fix,exceptions,2
bev_lane_fix,hold_slack_ns,0.006245
bev_lane_fix,period_ns,1
bev_lane_fix,power_mw,16.0339
bev_lane_fix,setup_slack_ns,0.046915
bev_lane_fix,synth_cells,11710
bev_lane_fix,timed_endpoints,12580
bev_lane_fix,wire_length_um,79883.8
bev_lane_fix_eco,bench_tile_cycles,649
bev_lane_fix_eco,cell_area_um2,2249.71
bev_lane_fix_eco,changed_cells_pct,0.245332
bev_lane_fix_eco,core_area_um2,7663.16
bev_lane_fix_eco,die_area_um2,8047.02
bev_lane_fix_eco,excepted_endpoints,0
bev_lane_fix_eco,exceptions,2
bev_lane_fix_eco,hold_slack_ns,0.003978
bev_lane_fix_eco,period_ns,1
bev_lane_fix_eco,power_mw,16.0356
bev_lane_fix_eco,setup_slack_ns,0.046915
bev_lane_fix_eco,synth_cells,11710
bev_lane_fix_eco,timed_endpoints,12580
bev_lane_fix_eco,wire_length_um,79897.3
bev_lane_lp,bench_tile_cycles,649
bev_lane_lp,cell_area_um2,2300.94
bev_lane_lp,core_area_um2,7663.16
bev_lane_lp,die_area_um2,8047.02
bev_lane_lp,excepted_endpoints,0
bev_lane_lp,exceptions,2
bev_lane_lp,hold_slack_ns,0.006055
bev_lane_lp,period_ns,1
bev_lane_lp,power_mw,14.7266
bev_lane_lp,setup_slack_ns,0.034982
bev_lane_lp,synth_cells,11733
bev_lane_lp,timed_endpoints,12584
bev_lane_lp,wire_length_um,80578.9
bev_lane_lp_eco,bench_tile_cycles,649
bev_lane_lp_eco,cell_area_um2,2303.23
bev_lane_lp_eco,changed_cells_pct,0.29383
bev_lane_lp_eco,core_area_um2,7663.16
bev_lane_lp_eco,die_area_um2,8047.02
bev_lane_lp_eco,excepted_endpoints,0
bev_lane_lp_eco,exceptions,2
bev_lane_lp_eco,hold_slack_ns,0.006049
bev_lane_lp_eco,period_ns,1
bev_lane_lp_eco,power_mw,14.729
bev_lane_lp_eco,setup_slack_ns,0.034513
bev_lane_lp_eco,synth_cells,11733
bev_lane_lp_eco,timed_endpoints,12584
bev_lane_lp_eco,wire_length_um,80597.4
bev_lane_speed,bench_tile_cycles,649
bev_lane_speed,cell_area_um2,2210.39
bev_lane_speed,core_area_um2,7298.68
bev_lane_speed,die_area_um2,7673.79
bev_lane_speed,excepted_endpoints,0
bev_lane_speed,exceptions,2
bev_lane_speed,hold_slack_ns,0.007695
bev_lane_speed,period_ns,0.833
bev_lane_speed,power_mw,15.1185
bev_lane_speed,setup_slack_ns,0.0319
bev_lane_speed,synth_cells,9394
bev_lane_speed,timed_endpoints,12784
bev_lane_speed,wire_length_um,75738.6
bev_lane_speed_eco,bench_tile_cycles,649
bev_lane_speed_eco,cell_area_um2,2228.95
bev_lane_speed_eco,changed_cells_pct,1.96671
bev_lane_speed_eco,core_area_um2,7298.68
bev_lane_speed_eco,die_area_um2,7673.79
bev_lane_speed_eco,excepted_endpoints,0
bev_lane_speed_eco,exceptions,2
bev_lane_speed_eco,hold_slack_ns,0.005902
bev_lane_speed_eco,period_ns,0.833
bev_lane_speed_eco,power_mw,15.131
bev_lane_speed_eco,setup_slack_ns,0.0322
bev_lane_speed_eco,synth_cells,9394
bev_lane_speed_eco,timed_endpoints,12784
bev_lane_speed_eco,wire_length_um,75880.4
struma_bev,bench_tile_cycles,649
struma_bev,cell_area_um2,2980.02
struma_bev,core_area_um2,61685.4
struma_bev,die_area_um2,63912.8
struma_bev,excepted_endpoints,8
struma_bev,exceptions,6
struma_bev,hold_slack_ns,0.005531
struma_bev,max_delays_ns,3
struma_bev,period_ns,1
struma_bev,power_mw,205.994
struma_bev,setup_slack_ns,0.036133
struma_bev,synth_cells,10752
struma_bev,timed_endpoints,19406
struma_bev,wire_length_um,257164
struma_bev_area,bench_tile_cycles,649
struma_bev_area,cell_area_um2,2709.42
struma_bev_area,core_area_um2,58156.4
struma_bev_area,die_area_um2,60320.5
struma_bev_area,excepted_endpoints,8
struma_bev_area,exceptions,6
struma_bev_area,hold_slack_ns,0.00398
struma_bev_area,max_delays_ns,3
struma_bev_area,period_ns,1
struma_bev_area,power_mw,134.7
struma_bev_area,setup_slack_ns,0.047549
struma_bev_area,synth_cells,9757
struma_bev_area,timed_endpoints,19446
struma_bev_area,wire_length_um,231074
struma_bev_area_eco,bench_tile_cycles,649
struma_bev_area_eco,cell_area_um2,2728.62
struma_bev_area_eco,changed_cells_pct,1.72607
struma_bev_area_eco,core_area_um2,58156.4
struma_bev_area_eco,die_area_um2,60320.5
struma_bev_area_eco,excepted_endpoints,8
struma_bev_area_eco,exceptions,6
struma_bev_area_eco,hold_slack_ns,0.006037
struma_bev_area_eco,max_delays_ns,3
struma_bev_area_eco,period_ns,1
struma_bev_area_eco,power_mw,134.732
struma_bev_area_eco,setup_slack_ns,0.047729
struma_bev_area_eco,synth_cells,9757
struma_bev_area_eco,timed_endpoints,19446
struma_bev_area_eco,wire_length_um,231354
struma_bev_eco,bench_tile_cycles,649
struma_bev_eco,cell_area_um2,2990.96
struma_bev_eco,core_area_um2,61685.4
struma_bev_eco,die_area_um2,63912.8
struma_bev_eco,excepted_endpoints,8
struma_bev_eco,exceptions,6
struma_bev_eco,hold_slack_ns,0.00443
struma_bev_eco,max_delays_ns,3
struma_bev_eco,period_ns,1
struma_bev_eco,power_mw,206.014
struma_bev_eco,setup_slack_ns,0.035426
struma_bev_eco,synth_cells,10752
struma_bev_eco,timed_endpoints,19406
struma_bev_eco,wire_length_um,257455
struma_bev_fix,bench_tile_cycles,649
struma_bev_fix,cell_area_um2,2980.02
struma_bev_fix,core_area_um2,61685.4
struma_bev_fix,die_area_um2,63912.8
struma_bev_fix,excepted_endpoints,8
struma_bev_fix,exceptions,6
struma_bev_fix,hold_slack_ns,0.005531
struma_bev_fix,max_delays_ns,3
struma_bev_fix,period_ns,1
struma_bev_fix,power_mw,205.994
struma_bev_fix,setup_slack_ns,0.036133
struma_bev_fix,synth_cells,10752
struma_bev_fix,timed_endpoints,19406
struma_bev_fix,wire_length_um,257164
struma_bev_fix_eco,bench_tile_cycles,649
struma_bev_fix_eco,cell_area_um2,2990.96
struma_bev_fix_eco,changed_cells_pct,0.879927
struma_bev_fix_eco,core_area_um2,61685.4
struma_bev_fix_eco,die_area_um2,63912.8
struma_bev_fix_eco,excepted_endpoints,8
struma_bev_fix_eco,exceptions,6
struma_bev_fix_eco,hold_slack_ns,0.00443
struma_bev_fix_eco,max_delays_ns,3
struma_bev_fix_eco,period_ns,1
struma_bev_fix_eco,power_mw,206.013
struma_bev_fix_eco,setup_slack_ns,0.035426
struma_bev_fix_eco,synth_cells,10752
struma_bev_fix_eco,timed_endpoints,19406
struma_bev_fix_eco,wire_length_um,257455
struma_bev_lp,bench_tile_cycles,649
struma_bev_lp,cell_area_um2,2969.93
struma_bev_lp,core_area_um2,61685.4
struma_bev_lp,die_area_um2,63912.8
struma_bev_lp,excepted_endpoints,8
struma_bev_lp,exceptions,6
struma_bev_lp,hold_slack_ns,0.006569
struma_bev_lp,max_delays_ns,3
struma_bev_lp,period_ns,1
struma_bev_lp,power_mw,147.281
struma_bev_lp,setup_slack_ns,0.037913
struma_bev_lp,synth_cells,10752
struma_bev_lp,timed_endpoints,19406
struma_bev_lp,wire_length_um,256538
struma_bev_lp_eco,bench_tile_cycles,649
struma_bev_lp_eco,cell_area_um2,2980.53
struma_bev_lp_eco,changed_cells_pct,1.25633
struma_bev_lp_eco,core_area_um2,61685.4
struma_bev_lp_eco,die_area_um2,63912.8
struma_bev_lp_eco,excepted_endpoints,8
struma_bev_lp_eco,exceptions,6
struma_bev_lp_eco,hold_slack_ns,0.006032
struma_bev_lp_eco,max_delays_ns,3
struma_bev_lp_eco,period_ns,1
struma_bev_lp_eco,power_mw,147.302
struma_bev_lp_eco,setup_slack_ns,0.03711
struma_bev_lp_eco,synth_cells,10752
struma_bev_lp_eco,timed_endpoints,19406
struma_bev_lp_eco,wire_length_um,256769
struma_bev_speed,bench_tile_cycles,649
struma_bev_speed,cell_area_um2,4498.95
struma_bev_speed,core_area_um2,60510.4
struma_bev_speed,die_area_um2,62709.3
struma_bev_speed,excepted_endpoints,8
struma_bev_speed,exceptions,6
struma_bev_speed,hold_slack_ns,0.003495
struma_bev_speed,max_delays_ns,2.499
struma_bev_speed,period_ns,0.833
struma_bev_speed,power_mw,154.368
struma_bev_speed,setup_slack_ns,0.007076
struma_bev_speed,synth_cells,14671
struma_bev_speed,timed_endpoints,32072
struma_bev_speed,wire_length_um,337064
struma_bev_speed_eco,bench_tile_cycles,649
struma_bev_speed_eco,cell_area_um2,4517.57
struma_bev_speed_eco,changed_cells_pct,1.13218
struma_bev_speed_eco,core_area_um2,60510.4
struma_bev_speed_eco,die_area_um2,62709.3
struma_bev_speed_eco,excepted_endpoints,8
struma_bev_speed_eco,exceptions,6
struma_bev_speed_eco,hold_slack_ns,0.006055
struma_bev_speed_eco,max_delays_ns,2.499
struma_bev_speed_eco,period_ns,0.833
struma_bev_speed_eco,power_mw,154.463
struma_bev_speed_eco,setup_slack_ns,0.006133
struma_bev_speed_eco,synth_cells,14671
struma_bev_speed_eco,timed_endpoints,32072
struma_bev_speed_eco,wire_length_um,337311
