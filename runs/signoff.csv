name,figure,value
kse_partition,bench_group_cycles,96
kse_partition,cell_area_um2,2502.45
kse_partition,core_area_um2,5225.18
kse_partition,die_area_um2,5548.97
kse_partition,excepted_endpoints,3828
kse_partition,exceptions,12
kse_partition,hold_slack_ns,0.009061
kse_partition,max_delays_ns,0.943
kse_partition,period_ns,0.943
kse_partition,power_mw,26.4053
kse_partition,setup_slack_ns,0.036311
kse_partition,synth_cells,15034
kse_partition,timed_endpoints,11758
kse_partition,wire_length_um,115622
