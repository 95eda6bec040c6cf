name,figure,value
mre_walker,bench_walk_nodes_per_1000_cycles,1000
mre_walker,cell_area_um2,1842.27
mre_walker,core_area_um2,25393
mre_walker,die_area_um2,26157.2
mre_walker,excepted_endpoints,0
mre_walker,exceptions,2
mre_walker,hold_slack_ns,0.008908
mre_walker,period_ns,1.176
mre_walker,power_mw,47.5575
mre_walker,setup_slack_ns,0.019692
mre_walker,synth_cells,9866
mre_walker,timed_endpoints,12710
mre_walker,wire_length_um,172246
