name,figure,value
kmb,bench_alternating_voxels_per_cycle,0.6341
kmb,bench_clustered_voxels_per_cycle,0.6526
kmb,bench_dense_voxels_per_cycle,0.5714
kmb,bench_output_voxels_per_cycle,0.8004
kmb,cell_area_um2,14738.5
kmb,core_area_um2,39553.3
kmb,die_area_um2,40469.2
kmb,excepted_endpoints,6796
kmb,exceptions,10
kmb,hold_slack_ns,-0.003519
kmb,max_delays_ns,12.829
kmb,period_ns,0.943
kmb,power_mw,88.0238
kmb,setup_slack_ns,-0.059779
kmb,synth_cells,97364
kmb,timed_endpoints,70877
kmb,wire_length_um,871938
