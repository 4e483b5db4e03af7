name,figure,value
dpc_cluster,bench_byte_adds_per_cluster_cycle,8
dpc_cluster,bench_cycles,12471
dpc_cluster,bench_element_ops_per_cluster_cycle,16
dpc_cluster,bench_idle_end_ns,3588.74
dpc_cluster,bench_idle_start_ns,1813.8
dpc_cluster,bench_idle_words_per_switch_cycle,1.001
dpc_cluster,bench_int16_macs_per_cluster_cycle,2
dpc_cluster,bench_loader_words_per_link_cycle_four_clusters,1
dpc_cluster,bench_loader_words_per_link_cycle_one_cluster,1
dpc_cluster,bench_words_per_link_cycle,1
dpc_cluster,bench_workload_end_ns,13547.7
dpc_cluster,bench_workload_start_ns,13103.7
dpc_cluster,cell_area_um2,6544.04
dpc_cluster,core_area_um2,25721.7
dpc_cluster,die_area_um2,26069.3
dpc_cluster,excepted_endpoints,0
dpc_cluster,exceptions,3
dpc_cluster,hold_slack_ns,0.011951
dpc_cluster,period_ns,1.111
dpc_cluster,power_mw,53.1998
dpc_cluster,setup_slack_ns,0.010253
dpc_cluster,synth_cells,33989
dpc_cluster,timed_endpoints,36162
dpc_cluster,wire_length_um,367717
dpc_tile,bench_byte_adds_per_cluster_cycle,8
dpc_tile,bench_cycles,12471
dpc_tile,bench_element_ops_per_cluster_cycle,16
dpc_tile,bench_idle_end_ns,3588.74
dpc_tile,bench_idle_start_ns,1813.8
dpc_tile,bench_idle_words_per_switch_cycle,1.001
dpc_tile,bench_int16_macs_per_cluster_cycle,2
dpc_tile,bench_loader_words_per_link_cycle_four_clusters,1
dpc_tile,bench_loader_words_per_link_cycle_one_cluster,1
dpc_tile,bench_words_per_link_cycle,1
dpc_tile,bench_workload_end_ns,13547.7
dpc_tile,bench_workload_start_ns,13103.7
dpc_tile,cell_area_um2,3151.09
dpc_tile,core_area_um2,128391
dpc_tile,die_area_um2,128824
dpc_tile,excepted_endpoints,181
dpc_tile,exceptions,16
dpc_tile,hold_slack_ns,0.003946
dpc_tile,max_delays_ns,11.111
dpc_tile,period_ns,1.111
dpc_tile,power_mw,6.73224
dpc_tile,setup_slack_ns,0.015484
dpc_tile,synth_cells,12491
dpc_tile,timed_endpoints,24648
dpc_tile,wire_length_um,211495
