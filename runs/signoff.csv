name,figure,value
kmb,bench_alternating_voxels_per_cycle,0.6341
kmb,bench_clustered_voxels_per_cycle,0.6526
kmb,bench_dense_voxels_per_cycle,0.5714
kmb,bench_output_voxels_per_cycle,0.8004
kmb,cell_area_um2,13456.9
kmb,core_area_um2,38295.2
kmb,die_area_um2,39196.9
kmb,excepted_endpoints,6576
kmb,exceptions,10
kmb,hold_slack_ns,0.001354
kmb,max_delays_ns,12.829
kmb,period_ns,0.943
kmb,power_mw,84.6546
kmb,setup_slack_ns,-0.006506
kmb,synth_cells,91984
kmb,timed_endpoints,68576
kmb,wire_length_um,709985
