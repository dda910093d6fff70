name,figure,value
kmb,bench_alternating_voxels_per_cycle,0.6848
kmb,bench_clustered_voxels_per_cycle,0.6729
kmb,bench_dense_voxels_per_cycle,0.824
kmb,bench_output_voxels_per_cycle,0.8341
kmb,cell_area_um2,15279.7
kmb,core_area_um2,39553.3
kmb,die_area_um2,40469.2
kmb,excepted_endpoints,7396
kmb,exceptions,10
kmb,hold_slack_ns,0.000824
kmb,max_delays_ns,12.829
kmb,period_ns,0.943
kmb,power_mw,88.8346
kmb,setup_slack_ns,-0.026924
kmb,synth_cells,108028
kmb,timed_endpoints,70169
kmb,wire_length_um,919620
