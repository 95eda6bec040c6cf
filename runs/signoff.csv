name,figure,value
mre_slice,bench_copies_per_1000_cycles,8000
mre_slice,bench_cycles,15098
mre_slice,bench_descriptors_per_1000_cycles,1000
mre_slice,bench_traffic_end_ns,17629
mre_slice,bench_traffic_start_ns,9830
mre_slice,cell_area_um2,3283.81
mre_slice,core_area_um2,15415.7
mre_slice,die_area_um2,15957.1
mre_slice,excepted_endpoints,0
mre_slice,exceptions,2
mre_slice,hold_slack_ns,0.008981
mre_slice,period_ns,1.176
mre_slice,power_mw,26.3771
mre_slice,setup_slack_ns,0.028624
mre_slice,synth_cells,12066
mre_slice,timed_endpoints,25574
mre_slice,wire_length_um,230667
mre_slice_1ghz,bench_copies_per_1000_cycles,8000
mre_slice_1ghz,bench_cycles,16545
mre_slice_1ghz,bench_descriptors_per_1000_cycles,1000
mre_slice_1ghz,bench_traffic_end_ns,16422
mre_slice_1ghz,bench_traffic_start_ns,9790
mre_slice_1ghz,cell_area_um2,3283.81
mre_slice_1ghz,core_area_um2,15415.7
mre_slice_1ghz,die_area_um2,15957.1
mre_slice_1ghz,excepted_endpoints,0
mre_slice_1ghz,exceptions,2
mre_slice_1ghz,hold_slack_ns,0.008981
mre_slice_1ghz,period_ns,1
mre_slice_1ghz,power_mw,30.9407
mre_slice_1ghz,setup_slack_ns,0.028624
mre_slice_1ghz,synth_cells,12066
mre_slice_1ghz,timed_endpoints,25574
mre_slice_1ghz,wire_length_um,230667
mre_top,bench_copies_per_1000_cycles,8000
mre_top,bench_cycles,15098
mre_top,bench_descriptors_per_1000_cycles,1000
mre_top,bench_traffic_end_ns,17629
mre_top,bench_traffic_start_ns,9830
mre_top,cell_area_um2,1396.76
mre_top,core_area_um2,148795
mre_top,die_area_um2,148795
mre_top,excepted_endpoints,348
mre_top,exceptions,18
mre_top,hold_slack_ns,0.005331
mre_top,max_delays_ns,3.726
mre_top,period_ns,1.176
mre_top,power_mw,154.153
mre_top,setup_slack_ns,0.008048
mre_top,synth_cells,4407
mre_top,timed_endpoints,11726
mre_top,wire_length_um,188841
mre_top_1ghz,bench_copies_per_1000_cycles,8000
mre_top_1ghz,bench_cycles,16545
mre_top_1ghz,bench_descriptors_per_1000_cycles,1000
mre_top_1ghz,bench_traffic_end_ns,16422
mre_top_1ghz,bench_traffic_start_ns,9790
mre_top_1ghz,cell_area_um2,1396.76
mre_top_1ghz,core_area_um2,148795
mre_top_1ghz,die_area_um2,148795
mre_top_1ghz,excepted_endpoints,348
mre_top_1ghz,exceptions,18
mre_top_1ghz,hold_slack_ns,0.005331
mre_top_1ghz,max_delays_ns,3.55
mre_top_1ghz,period_ns,1
mre_top_1ghz,power_mw,180.713
mre_top_1ghz,setup_slack_ns,0.005735
mre_top_1ghz,synth_cells,4407
mre_top_1ghz,timed_endpoints,11726
mre_top_1ghz,wire_length_um,188841
mre_top_eco,bench_copies_per_1000_cycles,8000
mre_top_eco,bench_cycles,15098
mre_top_eco,bench_descriptors_per_1000_cycles,1000
mre_top_eco,bench_traffic_end_ns,17629
mre_top_eco,bench_traffic_start_ns,9830
mre_top_eco,cell_area_um2,1396.76
mre_top_eco,core_area_um2,148795
mre_top_eco,die_area_um2,148795
mre_top_eco,excepted_endpoints,348
mre_top_eco,exceptions,18
mre_top_eco,hold_slack_ns,0.005331
mre_top_eco,max_delays_ns,3.726
mre_top_eco,period_ns,1.176
mre_top_eco,power_mw,154.173
mre_top_eco,setup_slack_ns,0.008048
mre_top_eco,synth_cells,4407
mre_top_eco,timed_endpoints,11726
mre_top_eco,wire_length_um,188841
mre_top_eco_1ghz,bench_copies_per_1000_cycles,8000
mre_top_eco_1ghz,bench_cycles,16545
mre_top_eco_1ghz,bench_descriptors_per_1000_cycles,1000
mre_top_eco_1ghz,bench_traffic_end_ns,16422
mre_top_eco_1ghz,bench_traffic_start_ns,9790
mre_top_eco_1ghz,cell_area_um2,1396.76
mre_top_eco_1ghz,core_area_um2,148795
mre_top_eco_1ghz,die_area_um2,148795
mre_top_eco_1ghz,excepted_endpoints,348
mre_top_eco_1ghz,exceptions,18
mre_top_eco_1ghz,hold_slack_ns,0.005331
mre_top_eco_1ghz,max_delays_ns,3.55
mre_top_eco_1ghz,period_ns,1
mre_top_eco_1ghz,power_mw,180.736
mre_top_eco_1ghz,setup_slack_ns,0.005735
mre_top_eco_1ghz,synth_cells,4407
mre_top_eco_1ghz,timed_endpoints,11726
mre_top_eco_1ghz,wire_length_um,188841
mre_walker,bench_walk_nodes_per_1000_cycles,1000
mre_walker,cell_area_um2,1666.84
mre_walker,core_area_um2,24866.7
mre_walker,die_area_um2,25619.7
mre_walker,excepted_endpoints,0
mre_walker,exceptions,2
mre_walker,hold_slack_ns,0.010077
mre_walker,period_ns,1.176
mre_walker,power_mw,45.4175
mre_walker,setup_slack_ns,0.01123
mre_walker,synth_cells,6659
mre_walker,timed_endpoints,12892
mre_walker,wire_length_um,157967
mre_walker_1ghz,bench_walk_nodes_per_1000_cycles,1000
mre_walker_1ghz,cell_area_um2,1666.84
mre_walker_1ghz,core_area_um2,24866.7
mre_walker_1ghz,die_area_um2,25619.7
mre_walker_1ghz,excepted_endpoints,0
mre_walker_1ghz,exceptions,2
mre_walker_1ghz,hold_slack_ns,0.010077
mre_walker_1ghz,period_ns,1
mre_walker_1ghz,power_mw,53.169
mre_walker_1ghz,setup_slack_ns,0.01123
mre_walker_1ghz,synth_cells,6659
mre_walker_1ghz,timed_endpoints,12892
mre_walker_1ghz,wire_length_um,157967
mre_walker_eco,bench_walk_nodes_per_1000_cycles,1000
mre_walker_eco,cell_area_um2,1666.84
mre_walker_eco,core_area_um2,24866.7
mre_walker_eco,die_area_um2,25619.7
mre_walker_eco,eco_cells_added_or_moved,0
mre_walker_eco,excepted_endpoints,0
mre_walker_eco,exceptions,2
mre_walker_eco,hold_slack_ns,0.0101
mre_walker_eco,period_ns,1.176
mre_walker_eco,power_mw,45.4372
mre_walker_eco,setup_slack_ns,0.010579
mre_walker_eco,synth_cells,6693
mre_walker_eco,timed_endpoints,12900
mre_walker_eco,wire_length_um,160321
mre_walker_eco_1ghz,bench_walk_nodes_per_1000_cycles,1000
mre_walker_eco_1ghz,cell_area_um2,1666.84
mre_walker_eco_1ghz,core_area_um2,24866.7
mre_walker_eco_1ghz,die_area_um2,25619.7
mre_walker_eco_1ghz,eco_cells_added_or_moved,0
mre_walker_eco_1ghz,excepted_endpoints,0
mre_walker_eco_1ghz,exceptions,2
mre_walker_eco_1ghz,hold_slack_ns,0.0101
mre_walker_eco_1ghz,period_ns,1
mre_walker_eco_1ghz,power_mw,53.1922
mre_walker_eco_1ghz,setup_slack_ns,0.010579
mre_walker_eco_1ghz,synth_cells,6693
mre_walker_eco_1ghz,timed_endpoints,12900
mre_walker_eco_1ghz,wire_length_um,160321
