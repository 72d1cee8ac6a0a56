name,figure,value
idu-base,bench_bundles_per_cycle,2
idu-base,bench_decode_lanes,6
idu-base,bundles_per_cycle_per_three_lanes,1
idu-base,cell_area_um2,8836.85
idu-base,core_area_um2,19105.6
idu-base,die_area_um2,19744.8
idu-base,excepted_endpoints,0
idu-base,exceptions,2
idu-base,hold_slack_ns,0.00555
idu-base,period_ns,0.952
idu-base,power_mw,161.827
idu-base,setup_slack_ns,0.029439
idu-base,synth_cells,46030
idu-base,timed_endpoints,49142
idu-base,wire_length_um,551579
idu-compact,bench_bundles_per_cycle,2
idu-compact,bench_bundles_per_cycle_a_on_m_off,2
idu-compact,bench_bundles_per_cycle_a_on_m_on,2
idu-compact,bench_decode_lanes,6
idu-compact,bundles_per_cycle_per_three_lanes,1
idu-compact,cell_area_um2,8444.24
idu-compact,core_area_um2,16656.2
idu-compact,die_area_um2,17253.4
idu-compact,excepted_endpoints,0
idu-compact,exceptions,2
idu-compact,hold_slack_ns,0.004378
idu-compact,period_ns,0.952
idu-compact,power_mw,161.217
idu-compact,setup_slack_ns,0.024105
idu-compact,synth_cells,47188
idu-compact,timed_endpoints,49142
idu-compact,wire_length_um,530894
idu-eco1,bench_bundles_per_cycle,2
idu-eco1,bench_bundles_per_cycle_a_on_m_off,2
idu-eco1,bench_bundles_per_cycle_a_on_m_on,2
idu-eco1,bench_decode_lanes,6
idu-eco1,bundles_per_cycle_per_three_lanes,1
idu-eco1,cell_area_um2,8937.9
idu-eco1,core_area_um2,19105.6
idu-eco1,die_area_um2,19744.8
idu-eco1,excepted_endpoints,0
idu-eco1,exceptions,2
idu-eco1,hold_slack_ns,0.002922
idu-eco1,period_ns,0.952
idu-eco1,power_mw,161.748
idu-eco1,setup_slack_ns,0.013743
idu-eco1,synth_cells,47188
idu-eco1,timed_endpoints,49152
idu-eco1,wire_length_um,542780
idu-fast,bench_bundles_per_cycle,2
idu-fast,bench_bundles_per_cycle_a_on_m_off,2
idu-fast,bench_bundles_per_cycle_a_on_m_on,2
idu-fast,bench_decode_lanes,6
idu-fast,bundles_per_cycle_per_three_lanes,1
idu-fast,cell_area_um2,8621.74
idu-fast,core_area_um2,19105.6
idu-fast,die_area_um2,19744.8
idu-fast,excepted_endpoints,0
idu-fast,exceptions,2
idu-fast,hold_slack_ns,0.003151
idu-fast,period_ns,0.869
idu-fast,power_mw,176.979
idu-fast,setup_slack_ns,0.004543
idu-fast,synth_cells,46981
idu-fast,timed_endpoints,49154
idu-fast,wire_length_um,571186
idu-final,bench_bundles_per_cycle,2
idu-final,bench_decode_lanes,6
idu-final,bundles_per_cycle_per_three_lanes,1
idu-final,cell_area_um2,8937.9
idu-final,core_area_um2,19105.6
idu-final,die_area_um2,19744.8
idu-final,excepted_endpoints,0
idu-final,exceptions,2
idu-final,hold_slack_ns,0.006375
idu-final,period_ns,0.952
idu-final,power_mw,161.487
idu-final,setup_slack_ns,0.02538
idu-final,synth_cells,46635
idu-final,timed_endpoints,49150
idu-final,wire_length_um,540661
