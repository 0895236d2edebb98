name,figure,value
mau_cluster,bench_cycles_per_packet,2
mau_cluster,cell_area_um2,9125.29
mau_cluster,cell_power_held_mw,18.1675
mau_cluster,cell_power_mw,18.1675
mau_cluster,core_area_um2,34910.4
mau_cluster,die_area_um2,36846.6
mau_cluster,excepted_endpoints,3238
mau_cluster,exceptions,19
mau_cluster,hold_slack_ns,0.01112
mau_cluster,max_delays_ns,8.066
mau_cluster,period_ns,0.833
mau_cluster,power_mw,103.502
mau_cluster,setup_slack_ns,0.037302
mau_cluster,synth_cells,47485
mau_cluster,timed_endpoints,120321
mau_cluster,wire_length_um,786722
mau_cluster_compact,bench_cycles_per_packet,2
mau_cluster_compact,cell_area_um2,9144.21
mau_cluster_compact,cell_power_held_mw,18.7097
mau_cluster_compact,core_area_um2,29997.4
mau_cluster_compact,die_area_um2,31794.1
mau_cluster_compact,excepted_endpoints,3238
mau_cluster_compact,exceptions,19
mau_cluster_compact,hold_slack_ns,0.009339
mau_cluster_compact,max_delays_ns,8.066
mau_cluster_compact,period_ns,0.833
mau_cluster_compact,power_mw,104.116
mau_cluster_compact,setup_slack_ns,0.060627
mau_cluster_compact,synth_cells,47485
mau_cluster_compact,timed_endpoints,120321
mau_cluster_compact,wire_length_um,789761
