name,figure,value
beam_partition,bench_distances_per_kcycle,455.9
beam_partition,cell_area_um2,7811.34
beam_partition,core_area_um2,20016.6
beam_partition,die_area_um2,20632.4
beam_partition,excepted_endpoints,0
beam_partition,exceptions,3
beam_partition,hold_slack_ns,0.00117
beam_partition,period_ns,1.25
beam_partition,power_mw,46.046
beam_partition,setup_slack_ns,0.164672
beam_partition,synth_cells,49571
beam_partition,timed_endpoints,85353
beam_partition,wire_length_um,274773
gsu_top,bench_distances_per_kcycle,455.9
gsu_top,cell_area_um2,12067
gsu_top,core_area_um2,239317
gsu_top,die_area_um2,241538
gsu_top,excepted_endpoints,58162
gsu_top,exceptions,20
gsu_top,hold_slack_ns,-0.499836
gsu_top,max_delays_ns,21.8
gsu_top,period_ns,1.25
gsu_top,power_mw,399.201
gsu_top,setup_slack_ns,-0.377502
gsu_top,synth_cells,62017
gsu_top,timed_endpoints,152292
gsu_top,wire_length_um,1.41192e+06
