name,figure,value
mau_cluster,bench_cycles_per_packet,2
mau_cluster,cell_area_um2,9063.83
mau_cluster,cell_power_held_mw,17.889
mau_cluster,cell_power_mw,17.889
mau_cluster,core_area_um2,34910.4
mau_cluster,die_area_um2,36846.6
mau_cluster,excepted_endpoints,3234
mau_cluster,exceptions,19
mau_cluster,hold_slack_ns,0.007884
mau_cluster,max_delays_ns,8.066
mau_cluster,period_ns,0.833
mau_cluster,power_mw,103.227
mau_cluster,setup_slack_ns,0.030035
mau_cluster,synth_cells,47492
mau_cluster,timed_endpoints,120319
mau_cluster,wire_length_um,744786
mau_cluster_compact,bench_cycles_per_packet,2
mau_cluster_compact,cell_area_um2,9075.63
mau_cluster_compact,cell_power_held_mw,18.1431
mau_cluster_compact,core_area_um2,29997.4
mau_cluster_compact,die_area_um2,31794.1
mau_cluster_compact,excepted_endpoints,3234
mau_cluster_compact,exceptions,19
mau_cluster_compact,hold_slack_ns,0.008886
mau_cluster_compact,max_delays_ns,8.066
mau_cluster_compact,period_ns,0.833
mau_cluster_compact,power_mw,103.45
mau_cluster_compact,setup_slack_ns,0.034305
mau_cluster_compact,synth_cells,47492
mau_cluster_compact,timed_endpoints,120319
mau_cluster_compact,wire_length_um,766744
