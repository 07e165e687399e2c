name,figure,value
pae_slice,bench_fold_cycles_per_point,1
pae_slice,bench_lane_cycles_per_point,8
pae_slice,cell_area_um2,16219.3
pae_slice,core_area_um2,99442.7
pae_slice,die_area_um2,102207
pae_slice,excepted_endpoints,504
pae_slice,exceptions,12
pae_slice,hold_slack_ns,0.001788
pae_slice,max_delays_ns,0.9375
pae_slice,period_ns,0.9375
pae_slice,power_mw,107.266
pae_slice,setup_slack_ns,0.001678
pae_slice,synth_cells,120295
pae_slice,timed_endpoints,99872
pae_slice,wire_length_um,853776
pae_slice_eco1,bench_fold_cycles_per_point,1
pae_slice_eco1,bench_lane_cycles_per_point,8
pae_slice_eco1,cell_area_um2,16236.5
pae_slice_eco1,core_area_um2,99442.7
pae_slice_eco1,die_area_um2,102207
pae_slice_eco1,eco_cells,234
pae_slice_eco1,excepted_endpoints,504
pae_slice_eco1,exceptions,12
pae_slice_eco1,hold_slack_ns,0.001538
pae_slice_eco1,max_delays_ns,0.9375
pae_slice_eco1,period_ns,0.9375
pae_slice_eco1,power_mw,107.623
pae_slice_eco1,setup_slack_ns,0.000962
pae_slice_eco1,synth_cells,120074
pae_slice_eco1,timed_endpoints,99937
pae_slice_eco1,wire_length_um,861397
pae_slice_eco2,bench_fold_cycles_per_point,1
pae_slice_eco2,bench_lane_cycles_per_point,8
pae_slice_eco2,cell_area_um2,16262.7
pae_slice_eco2,core_area_um2,99442.7
pae_slice_eco2,die_area_um2,102207
pae_slice_eco2,eco_cells,298
pae_slice_eco2,excepted_endpoints,504
pae_slice_eco2,exceptions,12
pae_slice_eco2,hold_slack_ns,0.001481
pae_slice_eco2,max_delays_ns,0.9375
pae_slice_eco2,period_ns,0.9375
pae_slice_eco2,power_mw,107.686
pae_slice_eco2,setup_slack_ns,0.001389
pae_slice_eco2,synth_cells,120529
pae_slice_eco2,timed_endpoints,100032
pae_slice_eco2,wire_length_um,871359
