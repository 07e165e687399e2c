name,figure,value
pae_slice,bench_fold_cycles_per_point,1
pae_slice,bench_lane_cycles_per_point,8
pae_slice,cell_area_um2,16523.3
pae_slice,core_area_um2,97985.1
pae_slice,die_area_um2,100729
pae_slice,excepted_endpoints,504
pae_slice,exceptions,12
pae_slice,hold_slack_ns,-0.380947
pae_slice,max_delays_ns,0.9375
pae_slice,period_ns,0.9375
pae_slice,power_mw,103.592
pae_slice,setup_slack_ns,-0.059911
pae_slice,synth_cells,120430
pae_slice,timed_endpoints,99562
pae_slice,wire_length_um,864808
