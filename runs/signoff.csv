name,figure,value
corr_cluster,bench_cycles,25284
corr_cluster,cell_area_um2,5578.77
corr_cluster,core_area_um2,21366.6
corr_cluster,die_area_um2,21566.7
corr_cluster,excepted_endpoints,0
corr_cluster,exceptions,3
corr_cluster,hold_slack_ns,-0.030257
corr_cluster,period_ns,0.9259
corr_cluster,power_mw,28.243
corr_cluster,setup_slack_ns,0.007425
corr_cluster,synth_cells,29809
corr_cluster,timed_endpoints,32989
corr_cluster,wire_length_um,332527
