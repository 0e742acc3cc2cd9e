name,figure,value
beam_partition,bench_distances_per_kcycle,455.9
beam_partition,cell_area_um2,7845.32
beam_partition,core_area_um2,20016.6
beam_partition,die_area_um2,20632.4
beam_partition,excepted_endpoints,0
beam_partition,exceptions,3
beam_partition,hold_slack_ns,0.005444
beam_partition,period_ns,1.25
beam_partition,power_mw,47.0349
beam_partition,setup_slack_ns,0.160288
beam_partition,synth_cells,51156
beam_partition,timed_endpoints,85669
beam_partition,wire_length_um,280506
