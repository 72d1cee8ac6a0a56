name,figure,value
idu-base,bench_bundles_per_cycle,2
idu-base,bench_decode_lanes,6
idu-base,bundles_per_cycle_per_three_lanes,1
idu-base,cell_area_um2,8602.89
idu-base,core_area_um2,19105.6
idu-base,die_area_um2,19744.8
idu-base,excepted_endpoints,0
idu-base,exceptions,2
idu-base,hold_slack_ns,0.004836
idu-base,period_ns,0.952
idu-base,power_mw,161.184
idu-base,setup_slack_ns,0.056823
idu-base,synth_cells,45114
idu-base,timed_endpoints,49022
idu-base,wire_length_um,524657
idu-final,bench_bundles_per_cycle,2
idu-final,bench_decode_lanes,6
idu-final,bundles_per_cycle_per_three_lanes,1
idu-final,cell_area_um2,8660.97
idu-final,core_area_um2,19105.6
idu-final,die_area_um2,19744.8
idu-final,excepted_endpoints,0
idu-final,exceptions,2
idu-final,hold_slack_ns,0.006156
idu-final,period_ns,0.952
idu-final,power_mw,161.626
idu-final,setup_slack_ns,0.020385
idu-final,synth_cells,45356
idu-final,timed_endpoints,49030
idu-final,wire_length_um,535516
