name,figure,value
corr_cluster,bench_cycles,48611
corr_cluster,cell_area_um2,5796.12
corr_cluster,core_area_um2,19895.2
corr_cluster,die_area_um2,20088.3
corr_cluster,excepted_endpoints,0
corr_cluster,exceptions,3
corr_cluster,hold_slack_ns,0.006892
corr_cluster,period_ns,0.9259
corr_cluster,power_mw,30.385
corr_cluster,setup_slack_ns,0.001078
corr_cluster,synth_cells,29644
corr_cluster,timed_endpoints,32909
corr_cluster,wire_length_um,334517
corr_cluster_revb,bench_cycles,48611
corr_cluster_revb,cell_area_um2,5796.28
corr_cluster_revb,core_area_um2,19895.2
corr_cluster_revb,die_area_um2,20088.3
corr_cluster_revb,excepted_endpoints,0
corr_cluster_revb,exceptions,3
corr_cluster_revb,hold_slack_ns,0.006891
corr_cluster_revb,period_ns,0.8889
corr_cluster_revb,power_mw,31.0838
corr_cluster_revb,setup_slack_ns,0.009954
corr_cluster_revb,synth_cells,29644
corr_cluster_revb,timed_endpoints,32909
corr_cluster_revb,wire_length_um,334514
corr_cluster_vtr,bench_cycles,25284
corr_cluster_vtr,cell_area_um2,5668.89
corr_cluster_vtr,core_area_um2,19991.6
corr_cluster_vtr,die_area_um2,20185.3
corr_cluster_vtr,excepted_endpoints,0
corr_cluster_vtr,exceptions,3
corr_cluster_vtr,hold_slack_ns,0.008017
corr_cluster_vtr,period_ns,0.9259
corr_cluster_vtr,power_mw,29.2901
corr_cluster_vtr,setup_slack_ns,0.010854
corr_cluster_vtr,synth_cells,29809
corr_cluster_vtr,timed_endpoints,32989
corr_cluster_vtr,wire_length_um,323621
spadefish_corr,bench_cycles,62863
spadefish_corr,bench_slot_rate_msps,65.17
spadefish_corr,cell_area_um2,6166.01
spadefish_corr,core_area_um2,190057
spadefish_corr,die_area_um2,206546
spadefish_corr,excepted_endpoints,271
spadefish_corr,exceptions,9
spadefish_corr,hold_slack_ns,0.00317
spadefish_corr,max_delays_ns,0.8
spadefish_corr,period_ns,0.9259
spadefish_corr,power_mw,250.237
spadefish_corr,setup_slack_ns,0.000951
spadefish_corr,synth_cells,28275
spadefish_corr,timed_endpoints,46436
spadefish_corr,wire_length_um,351947
spadefish_corr_revb,bench_cycles,64081
spadefish_corr_revb,bench_slot_rate_msps,67.96
spadefish_corr_revb,cell_area_um2,6286.39
spadefish_corr_revb,core_area_um2,190901
spadefish_corr_revb,die_area_um2,207427
spadefish_corr_revb,excepted_endpoints,271
spadefish_corr_revb,exceptions,9
spadefish_corr_revb,hold_slack_ns,0.00116
spadefish_corr_revb,max_delays_ns,0.8
spadefish_corr_revb,period_ns,0.8889
spadefish_corr_revb,power_mw,249.573
spadefish_corr_revb,setup_slack_ns,0.004076
spadefish_corr_revb,synth_cells,28274
spadefish_corr_revb,timed_endpoints,46436
spadefish_corr_revb,wire_length_um,374299
