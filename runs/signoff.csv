name,figure,value
kmb,bench_alternating_voxels_per_cycle,0.6848
kmb,bench_clustered_voxels_per_cycle,0.6729
kmb,bench_dense_voxels_per_cycle,0.824
kmb,bench_output_voxels_per_cycle,0.8341
kmb,cell_area_um2,15441.1
kmb,core_area_um2,39553.3
kmb,die_area_um2,40469.2
kmb,excepted_endpoints,7388
kmb,exceptions,10
kmb,hold_slack_ns,0.005475
kmb,max_delays_ns,12.829
kmb,period_ns,0.943
kmb,power_mw,88.9609
kmb,setup_slack_ns,-0.04538
kmb,synth_cells,107249
kmb,timed_endpoints,69725
kmb,wire_length_um,913851
