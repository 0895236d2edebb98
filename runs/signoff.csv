name,figure,value
mau_cluster,bench_cycles_per_packet,2
mau_cluster,cell_area_um2,9107.02
mau_cluster,cell_power_held_mw,17.9279
mau_cluster,cell_power_mw,17.9279
mau_cluster,core_area_um2,34910.4
mau_cluster,die_area_um2,36846.6
mau_cluster,excepted_endpoints,3246
mau_cluster,exceptions,19
mau_cluster,hold_slack_ns,0.010835
mau_cluster,max_delays_ns,8.066
mau_cluster,period_ns,0.833
mau_cluster,power_mw,103.31
mau_cluster,setup_slack_ns,0.040244
mau_cluster,synth_cells,47815
mau_cluster,timed_endpoints,120325
mau_cluster,wire_length_um,757110
mau_cluster_eco,bench_cycles_per_packet,2
mau_cluster_eco,cell_area_um2,8908.63
mau_cluster_eco,core_area_um2,34910.4
mau_cluster_eco,die_area_um2,36846.6
mau_cluster_eco,excepted_endpoints,5954
mau_cluster_eco,exceptions,18
mau_cluster_eco,hold_slack_ns,0.005934
mau_cluster_eco,max_delays_ns,4.2
mau_cluster_eco,period_ns,1
mau_cluster_eco,power_mw,84.9695
mau_cluster_eco,setup_slack_ns,0.143728
mau_cluster_eco,synth_cells,46755
mau_cluster_eco,timed_endpoints,119985
mau_cluster_eco,wire_length_um,737642
