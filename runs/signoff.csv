name,figure,value
assens_kse,bench_group_cycles,96
assens_kse,cell_area_um2,1360.71
assens_kse,core_area_um2,36336
assens_kse,die_area_um2,39704.5
assens_kse,excepted_endpoints,264
assens_kse,exceptions,14
assens_kse,hold_slack_ns,0.009148
assens_kse,max_delays_ns,0.943
assens_kse,period_ns,0.943
assens_kse,power_mw,86.569
assens_kse,setup_slack_ns,0.04163
assens_kse,synth_cells,6392
assens_kse,timed_endpoints,8194
assens_kse,wire_length_um,99103.6
assens_kse_1200,bench_group_cycles,96
assens_kse_1200,cell_area_um2,1391.92
assens_kse_1200,core_area_um2,36336
assens_kse_1200,die_area_um2,39704.5
assens_kse_1200,excepted_endpoints,272
assens_kse_1200,exceptions,14
assens_kse_1200,hold_slack_ns,0.009793
assens_kse_1200,max_delays_ns,0.833
assens_kse_1200,period_ns,0.833
assens_kse_1200,power_mw,93.8499
assens_kse_1200,setup_slack_ns,0.036268
assens_kse_1200,synth_cells,6287
assens_kse_1200,timed_endpoints,8210
assens_kse_1200,wire_length_um,100235
assens_kse_1200_eco2,bench_group_cycles,96
assens_kse_1200_eco2,cell_area_um2,1391.92
assens_kse_1200_eco2,core_area_um2,36336
assens_kse_1200_eco2,die_area_um2,39704.5
assens_kse_1200_eco2,excepted_endpoints,272
assens_kse_1200_eco2,exceptions,14
assens_kse_1200_eco2,hold_slack_ns,0.009819
assens_kse_1200_eco2,max_delays_ns,0.833
assens_kse_1200_eco2,period_ns,0.833
assens_kse_1200_eco2,power_mw,93.8516
assens_kse_1200_eco2,setup_slack_ns,0.035897
assens_kse_1200_eco2,synth_cells,6275
assens_kse_1200_eco2,timed_endpoints,8210
assens_kse_1200_eco2,wire_length_um,101342
assens_kse_eco1,bench_group_cycles,96
assens_kse_eco1,cell_area_um2,1324.21
assens_kse_eco1,core_area_um2,36336
assens_kse_eco1,die_area_um2,39704.5
assens_kse_eco1,excepted_endpoints,272
assens_kse_eco1,exceptions,14
assens_kse_eco1,hold_slack_ns,0.007918
assens_kse_eco1,max_delays_ns,0.943
assens_kse_eco1,period_ns,0.943
assens_kse_eco1,power_mw,86.4472
assens_kse_eco1,setup_slack_ns,0.057652
assens_kse_eco1,synth_cells,6217
assens_kse_eco1,timed_endpoints,8210
assens_kse_eco1,wire_length_um,99939.1
assens_kse_onebuffer,bench_group_cycles,96
assens_kse_onebuffer,cell_area_um2,1529.63
assens_kse_onebuffer,core_area_um2,32053.9
assens_kse_onebuffer,die_area_um2,35228.4
assens_kse_onebuffer,excepted_endpoints,272
assens_kse_onebuffer,exceptions,14
assens_kse_onebuffer,hold_slack_ns,0.008112
assens_kse_onebuffer,max_delays_ns,0.943
assens_kse_onebuffer,period_ns,0.943
assens_kse_onebuffer,power_mw,84.4132
assens_kse_onebuffer,setup_slack_ns,0.059029
assens_kse_onebuffer,synth_cells,6755
assens_kse_onebuffer,timed_endpoints,9004
assens_kse_onebuffer,wire_length_um,93389.5
assens_kse_rows2,bench_group_cycles,96
assens_kse_rows2,cell_area_um2,1351.43
assens_kse_rows2,core_area_um2,31693.5
assens_kse_rows2,die_area_um2,34844.7
assens_kse_rows2,excepted_endpoints,272
assens_kse_rows2,exceptions,14
assens_kse_rows2,hold_slack_ns,0.008327
assens_kse_rows2,max_delays_ns,0.943
assens_kse_rows2,period_ns,0.943
assens_kse_rows2,power_mw,78.9285
assens_kse_rows2,setup_slack_ns,0.076481
assens_kse_rows2,synth_cells,6037
assens_kse_rows2,timed_endpoints,7978
assens_kse_rows2,wire_length_um,94820.4
kse_partition,bench_group_cycles,96
kse_partition,cell_area_um2,2478.22
kse_partition,core_area_um2,5225.18
kse_partition,die_area_um2,5548.97
kse_partition,excepted_endpoints,3832
kse_partition,exceptions,12
kse_partition,hold_slack_ns,0.006759
kse_partition,max_delays_ns,0.943
kse_partition,period_ns,0.943
kse_partition,power_mw,19.993
kse_partition,setup_slack_ns,0.071554
kse_partition,synth_cells,15054
kse_partition,timed_endpoints,11778
kse_partition,wire_length_um,103288
kse_partition_1200,bench_group_cycles,96
kse_partition_1200,cell_area_um2,2499.71
kse_partition_1200,core_area_um2,5225.18
kse_partition_1200,die_area_um2,5548.97
kse_partition_1200,excepted_endpoints,3832
kse_partition_1200,exceptions,12
kse_partition_1200,hold_slack_ns,0.002041
kse_partition_1200,max_delays_ns,0.833
kse_partition_1200,period_ns,0.833
kse_partition_1200,power_mw,21.7429
kse_partition_1200,setup_slack_ns,0.020578
kse_partition_1200,synth_cells,14694
kse_partition_1200,timed_endpoints,11778
kse_partition_1200,wire_length_um,101003
kse_partition_rows2,bench_group_cycles,96
kse_partition_rows2,cell_area_um2,1954.06
kse_partition_rows2,core_area_um2,4321.51
kse_partition_rows2,die_area_um2,4616.38
kse_partition_rows2,excepted_endpoints,3832
kse_partition_rows2,exceptions,12
kse_partition_rows2,hold_slack_ns,0.006901
kse_partition_rows2,max_delays_ns,0.943
kse_partition_rows2,period_ns,0.943
kse_partition_rows2,power_mw,18.1264
kse_partition_rows2,setup_slack_ns,0.06866
kse_partition_rows2,synth_cells,10771
kse_partition_rows2,timed_endpoints,11146
kse_partition_rows2,wire_length_um,68322.1
