name,figure,value
assens_kse,bench_group_cycles,96
assens_kse,cell_area_um2,1317.29
assens_kse,core_area_um2,36336
assens_kse,die_area_um2,39704.5
assens_kse,excepted_endpoints,260
assens_kse,exceptions,14
assens_kse,hold_slack_ns,0.008951
assens_kse,max_delays_ns,0.943
assens_kse,period_ns,0.943
assens_kse,power_mw,86.167
assens_kse,setup_slack_ns,0.082105
assens_kse,synth_cells,6166
assens_kse,timed_endpoints,8174
assens_kse,wire_length_um,99576.2
assens_kse_1200,bench_group_cycles,96
assens_kse_1200,cell_area_um2,1438.55
assens_kse_1200,core_area_um2,36336
assens_kse_1200,die_area_um2,39704.5
assens_kse_1200,excepted_endpoints,268
assens_kse_1200,exceptions,14
assens_kse_1200,hold_slack_ns,0.009628
assens_kse_1200,max_delays_ns,0.833
assens_kse_1200,period_ns,0.833
assens_kse_1200,power_mw,93.6247
assens_kse_1200,setup_slack_ns,0.021955
assens_kse_1200,synth_cells,6241
assens_kse_1200,timed_endpoints,8190
assens_kse_1200,wire_length_um,102235
assens_kse_1200_eco2,bench_group_cycles,96
assens_kse_1200_eco2,cell_area_um2,1438.55
assens_kse_1200_eco2,core_area_um2,36336
assens_kse_1200_eco2,die_area_um2,39704.5
assens_kse_1200_eco2,excepted_endpoints,268
assens_kse_1200_eco2,exceptions,14
assens_kse_1200_eco2,hold_slack_ns,0.009628
assens_kse_1200_eco2,max_delays_ns,0.833
assens_kse_1200_eco2,period_ns,0.833
assens_kse_1200_eco2,power_mw,93.626
assens_kse_1200_eco2,setup_slack_ns,0.021642
assens_kse_1200_eco2,synth_cells,6279
assens_kse_1200_eco2,timed_endpoints,8190
assens_kse_1200_eco2,wire_length_um,103389
assens_kse_eco1,bench_group_cycles,96
assens_kse_eco1,cell_area_um2,1320.16
assens_kse_eco1,core_area_um2,36336
assens_kse_eco1,die_area_um2,39704.5
assens_kse_eco1,excepted_endpoints,268
assens_kse_eco1,exceptions,14
assens_kse_eco1,hold_slack_ns,0.008664
assens_kse_eco1,max_delays_ns,0.943
assens_kse_eco1,period_ns,0.943
assens_kse_eco1,power_mw,86.1712
assens_kse_eco1,setup_slack_ns,0.082086
assens_kse_eco1,synth_cells,6217
assens_kse_eco1,timed_endpoints,8190
assens_kse_eco1,wire_length_um,100050
assens_kse_onebuffer,bench_group_cycles,96
assens_kse_onebuffer,cell_area_um2,1490.64
assens_kse_onebuffer,core_area_um2,32053.9
assens_kse_onebuffer,die_area_um2,35228.4
assens_kse_onebuffer,excepted_endpoints,268
assens_kse_onebuffer,exceptions,14
assens_kse_onebuffer,hold_slack_ns,0.011516
assens_kse_onebuffer,max_delays_ns,0.943
assens_kse_onebuffer,period_ns,0.943
assens_kse_onebuffer,power_mw,84.201
assens_kse_onebuffer,setup_slack_ns,0.083078
assens_kse_onebuffer,synth_cells,6729
assens_kse_onebuffer,timed_endpoints,8984
assens_kse_onebuffer,wire_length_um,93676.2
assens_kse_rows2,bench_group_cycles,96
assens_kse_rows2,cell_area_um2,1380.7
assens_kse_rows2,core_area_um2,31799.3
assens_kse_rows2,die_area_um2,34955.6
assens_kse_rows2,excepted_endpoints,268
assens_kse_rows2,exceptions,14
assens_kse_rows2,hold_slack_ns,0.011229
assens_kse_rows2,max_delays_ns,0.943
assens_kse_rows2,period_ns,0.943
assens_kse_rows2,power_mw,78.7767
assens_kse_rows2,setup_slack_ns,0.096684
assens_kse_rows2,synth_cells,6009
assens_kse_rows2,timed_endpoints,7958
assens_kse_rows2,wire_length_um,94721.7
kse_partition,bench_group_cycles,96
kse_partition,cell_area_um2,2469.33
kse_partition,core_area_um2,5225.18
kse_partition,die_area_um2,5548.97
kse_partition,excepted_endpoints,3828
kse_partition,exceptions,12
kse_partition,hold_slack_ns,0.008314
kse_partition,max_delays_ns,0.943
kse_partition,period_ns,0.943
kse_partition,power_mw,19.9239
kse_partition,setup_slack_ns,0.04472
kse_partition,synth_cells,15030
kse_partition,timed_endpoints,11766
kse_partition,wire_length_um,98307.5
kse_partition_1200,bench_group_cycles,96
kse_partition_1200,cell_area_um2,2502.02
kse_partition_1200,core_area_um2,5225.18
kse_partition_1200,die_area_um2,5548.97
kse_partition_1200,excepted_endpoints,3828
kse_partition_1200,exceptions,12
kse_partition_1200,hold_slack_ns,0.004669
kse_partition_1200,max_delays_ns,0.833
kse_partition_1200,period_ns,0.833
kse_partition_1200,power_mw,21.7104
kse_partition_1200,setup_slack_ns,0.030318
kse_partition_1200,synth_cells,14748
kse_partition_1200,timed_endpoints,11766
kse_partition_1200,wire_length_um,101825
kse_partition_rows2,bench_group_cycles,96
kse_partition_rows2,cell_area_um2,1962.67
kse_partition_rows2,core_area_um2,4349.08
kse_partition_rows2,die_area_um2,4644.88
kse_partition_rows2,excepted_endpoints,3828
kse_partition_rows2,exceptions,12
kse_partition_rows2,hold_slack_ns,0.009152
kse_partition_rows2,max_delays_ns,0.943
kse_partition_rows2,period_ns,0.943
kse_partition_rows2,power_mw,18.0978
kse_partition_rows2,setup_slack_ns,0.040583
kse_partition_rows2,synth_cells,11138
kse_partition_rows2,timed_endpoints,11134
kse_partition_rows2,wire_length_um,67345.3
