name,figure,value
mau_cluster,bench_cycles_per_packet,2
mau_cluster,cell_area_um2,9096.94
mau_cluster,cell_power_held_mw,18.0157
mau_cluster,cell_power_mw,18.0157
mau_cluster,core_area_um2,34910.4
mau_cluster,die_area_um2,36846.6
mau_cluster,excepted_endpoints,3246
mau_cluster,exceptions,19
mau_cluster,hold_slack_ns,0.011917
mau_cluster,max_delays_ns,8.066
mau_cluster,period_ns,0.833
mau_cluster,power_mw,103.451
mau_cluster,setup_slack_ns,0.041457
mau_cluster,synth_cells,47815
mau_cluster,timed_endpoints,120325
mau_cluster,wire_length_um,763355
mau_cluster_compact,bench_cycles_per_packet,2
mau_cluster_compact,cell_area_um2,9123.32
mau_cluster_compact,cell_power_held_mw,18.091
mau_cluster_compact,core_area_um2,29997.4
mau_cluster_compact,die_area_um2,31794.1
mau_cluster_compact,excepted_endpoints,3246
mau_cluster_compact,exceptions,19
mau_cluster_compact,hold_slack_ns,0.009323
mau_cluster_compact,max_delays_ns,8.066
mau_cluster_compact,period_ns,0.833
mau_cluster_compact,power_mw,103.45
mau_cluster_compact,setup_slack_ns,0.039614
mau_cluster_compact,synth_cells,47815
mau_cluster_compact,timed_endpoints,120325
mau_cluster_compact,wire_length_um,763133
